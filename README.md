# Cymbal-CTP

Cymbal-CTP is an eight-port cut-through header parser with speculative lookup issue for a low-latency trading switch. It takes the 128-bit beats of eight 100GbE ports, extracts header fields through sixteen programmable extractor slots into one 192-bit lookup key per frame, sends the key to a forwarding engine over two valid/ready lookup channels, holds each frame in SRAM until its verdict returns, and releases the frames in arrival order with FCS, IPv4 checksum and length checks. It is built on ASAP7 under a yield-approved cell list as eight hardened partitions (`ctp_port`) under a top level (`cymbal_ctp`), with 24 SRAM macros inside the partitions. Release 1.3 is a faster speed grade of the whole block: both levels are laid out again for 1.172 GHz (853 ps), three halves of the 781.25 MHz beat rate, and the same layout is signed off at that grade and at the 1.042 GHz (960 ps) of earlier releases, on the outlines and pins of release 1.0, so a chip built for the 1.042 GHz macro takes it unchanged. Its sources carry every function of release 1.2.1, whose IPv4 total-length rule was a metal-only ECO on the spare cells that releases 1.2 and 1.3 keep at both levels. Release 1.3.1 times the scan enable in the shift mode at both levels and both grades, on the layouts of release 1.3 rebuilt by the same scripts.

![Routed top: the eight partitions in a row, port 0 at the west, under the 40 um band of the top's own cells](doc/images/cymbal_ctp_routed.png)

## Targets and results

Release 1.3.1 figures come from the release build of commit b61eb8b (runs 132 to 139, record 029). Its layouts are those of release 1.3, whose figures are in its section below and in record 028, and which equal these except where the shift mode times `scan_en`. Earlier releases' figures are in their sections and records.

| Target | Specification | Release 1.3.1 at 853 ps | Release 1.3.1 at 960 ps |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels, recorded (runs 132, 133) and with `--release` (runs 136, 137) | PASS at both levels, recorded (runs 134, 135) and with `--release` (runs 138, 139) |
| Core clock, partition | SS with OCV | setup +12.7 ps, hold +9.2 ps (run 132) | setup +52.7 ps, hold +9.2 ps (run 134) |
| Core clock, top | SS with OCV | setup +18.2 ps, hold +11.8 ps (run 133) | setup +88.2 ps, hold +11.8 ps (run 135) |
| Scan enable, shift mode | setup and hold in every mode at SS and FF | partition setup +4,233 ps at SS, the worst of the shift mode (run 132); top +3,281 ps at SS into `u_port7/scan_en` (run 133); hold met in the shift mode at FF with the mode's worst +9.2 ps and +11.8 ps on scan paths | partition +4,233 ps, top +3,281 ps at SS; hold met with the mode's worst +9.2 ps and +11.8 ps (runs 134, 135) |
| Core clock across both levels | flat timing, budgets from the mean over all registers | setup +15.6 ps at SS, hold +9.4 ps at FF in both modes; the shift mode's setup +3,240.6 ps, from `scan_en` across both levels | setup +85.7 ps at SS, hold +9.4 ps at FF in both modes; shift setup +3,240.6 ps |
| Port skew | port registers within 5% of the period of the mean | top 22.6 ps, partition 7.2 ps, at SS (runs 132, 133) | top 22.6 ps, partition 7.2 ps |
| Static IR drop | 1% partition, 2% top, per rail | partition 0.75% VDD, 0.64% VSS; top 1.71%, 1.75% (runs 132, 133); 1.635% VDD, 1.744% VSS at the bumps (`make check-ir-top`) | partition 0.66% VDD, 0.57% VSS, top 1.52% VDD, 1.56% VSS (runs 134, 135) |
| Power at TT, workload | measured | partition 28.6 mW, macro 236.7 mW (runs 132, 133), at 112.5 Gb/s a port | partition 25.5 mW, macro 210.8 mW (runs 134, 135) |
| Cells per partition (estimate) | about 25,000 | 18,988 at synthesis, 22,907 placed with 280 spares (run 132) | the same layout |
| Cells at the top (estimate) | about 14,000 | 16,756 at synthesis, 39,732 placed with 800 spares; 222,988 placed over both levels (run 133) | the same layout |
| SLVT share | under 28% at each level | partition 9.4%, top 19.0% of cells in the routed netlists, 3.3% and 0.4% at synthesis (`make check-cells`) | the same layout |
| Outline and pins | those of release 1.0 | unchanged: 54.000 x 125.280 um and 469.440 x 172.260 um, every pin on its side and in its order | the same layout |
| Spare cells | a complete cluster within 25 um of every cell | 280 at the partition, 800 at the top, all free, every cell within 22.1 um (partition) and 21.8 um (top) of a cluster on the routed levels | the same layout |
| Port rate, 64-byte frames | 100,000 Mbps on every port | 112,543 Mbps, the workload's frames seven cycles apart (run 132) | 100,000 Mbps (run 134) |
| Lost frames | 0 | 0 | 0 |
| Lookup latency | at most 8 cycles | 8 cycles, 6.82 ns | 8 cycles, 7.68 ns |
| Release latency | at most 10 cycles | 5 cycles, 4.27 ns | 5 cycles, 4.80 ns |
| Gate-level bench | every run on the synthesized and routed netlists | 24 of 24 at each level in sign-off (runs 132, 133); 48 of 48 on the synthesized and 48 of 48 on the routed top in the simulator (`make check-gatesim-top`) | 24 of 24 at each level (runs 134, 135) |
| Coverage | 90% of lines and branches | 100%, 100%, no exclusion (runs 132, 133) | the same RTL |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 of 30, top 28 of 30, 20 of 20 in control at both (runs 132, 133); the partition's survivor 28 caught by `make test-final-flag` | partition 28 of 30, the bench catching mutant 28 at this period in its `fabric_reset` run; top 28 of 30 (runs 134, 135) |

## Release 1.3.1

Release 1.3.1 times `scan_en`, the scan enable, in the shift mode at both levels and both grades. Release 1.3 held it constant in every sign-off mode, and the only constraints that left it free were read by layout stages that repair no timing, so its buffer tree to every scan flop and clock-gate test enable was timed nowhere. The shift files (`sdc/LEVEL_shift.sdc`, `sdc/LEVEL_fast_shift.sdc`) now give it an input delay on each clock in place of the case analysis, and bound the bridge's crossings at the shift period, which also takes its launch on one clock toward the other clock's registers. The timing views are written from the layout constraints, so the partition's view carries the checks of its `scan_en` pin and the top's sign-off times its tree into the partitions. No layout stage repairs these paths; `doc/constraints.rst` says which stages and modes time them. The RTL, the floorplans and the layout scripts are those of release 1.3, and both levels were laid out again by them with the figures of release 1.3.

The figures come from commit b61eb8b, cloned afresh beside the project's checkout into an empty build folder and built with `make signoff SIGNOFF_FLAGS=--record` (runs 132 to 135), followed by `signoff run --release` on all four configurations in the same clone (runs 136 to 139, record 029).

Closed at b61eb8b:

- `scan_en` timed in the shift mode of both levels at both grades. Sign-off now times 17,903 endpoints at the partition (14,536 in release 1.3) and 38,476 at the top (32,740), runs 132 and 133. The worst shift-mode setup is that of `scan_en`: +4,233 ps at the partition and +3,281 ps at the top into `u_port7/scan_en`, at SS. Its hold, which the mode's worst figures (+9.2 ps and +11.8 ps, scan paths) bound, read +51.7 ps at the partition, +101.0 ps at the top's registers and +233.6 ps at the partitions' pins in an STA session on the same layout.
- The partition's timing views with setup and hold arcs at `scan_en`, and a views rule that follows the content of its constraints.
- The interface document, with the plan and the integration notes where they say the same, states rules that the design follows and the documents had missed or misstated: the terms that lengthen the release bound (a frame's second beat, frames dropped at the head, further verdicts for the port) and the lookup bound after a port's previous request, the 129 beats that a port holds, the four requests that one stalled channel can hold, when `clk_fabric` may stop, when a register write applies, when a lookup counts, the cancel that is skipped behind the port's previous one, a truncated frame's last beat, the `clk_fabric` edges of AHB access after a core reset, and responses to requests not yet taken. The floorplan document gives the macro straps' pitch as built, 1.2 um.
- Sign-off of both levels at both grades, recorded and with `--release`, and every project check of `make signoff`: flat timing across both levels at both grades, SS and FF, both modes; scan shift through all 19 chains; four-state reset; cells and SLVT on 17 netlists; views within 3.0 ps of their layouts (largest 2.8 ps); LEF and GDS against the routed DEF; the top's drop at the bumps; the floorplan and spare checks; the top's bench at gate level, 48 of 48 on the synthesized and on the routed top.

Open:

- No layout stage repairs the paths from `scan_en`; they pass as the scan stage builds its tree. It is timed at the 100 MHz shift rate only, where a capture at speed that switches it between cycles would need its tree timed at the functional period (980 ps from the port to `u_port7/scan_en` at SS, and 420 ps more inside the partition).
- Every item left open by release 1.3, below, stands: mutant 28 of the partition as a survivor of sign-off's score at 853 ps, the mutant proofs' assumptions, the SRAM macros' typical-only views and missing layout, the partition's size below the 25,000 estimate, the delay cells' 25 ps steps, the workload's rate above line rate at 853 ps, the drop at the bumps checked at 853 ps only, and the late clock of the six moved spare flops at the top.

## Release 1.3

Release 1.3 is the 1.172 GHz grade: `clk_core` at 853 ps, three halves of the 781.25 MHz beat rate. Both levels are laid out again from RTL that carries the function of release 1.2.1, on the outlines, pins, grids, bump points, routing layers, spare clusters and scan plan of release 1.2, and the one layout is signed off at 853 ps (`signoff/ctp_port_fast.toml`, `signoff/cymbal_ctp_fast.toml`) and at 960 ps (`signoff/ctp_port.toml`, `signoff/cymbal_ctp.toml`). Every cycle count stays: the lookup request leaves 8 cycles after its key, 6.82 ns at 853 ps (7.68 ns at 960 ps), and a release starts 5 cycles after its verdict, 4.27 ns (4.80 ns). The workload of the locked bench spaces 64-byte frames seven cycles apart, so at 853 ps it offers 112.5 Gb/s a port instead of 100; its power and drop are upper estimates for line rate. Each grade has its own design description (`designs/*_fast.json` at 853 ps) and SDC files by mode (`sdc/LEVEL_fast_func.sdc`, `LEVEL_fast_shift.sdc`), and each top configuration names its own grade's partition report, so that `levels` and power never take the other grade's run (R13-2 in `doc/design_review.rst`). The partition's port budgets at 853 ps were derived once from the wiring, and the 960 ps set gives no port less time inside (`doc/constraints.rst`). `doc/plan.rst` (Speed grades), `doc/interface.rst` and `doc/integration.rst` say what differs between the grades, which is timing only.

The figures come from commit 34acbd8, cloned afresh beside the project's checkout into an empty build folder and built with `make signoff SIGNOFF_FLAGS=--record`, which laid both levels out once, ran the sign-off command on the four configurations one at a time with the project's checks beside them, and then the top's drop at the bumps (runs 121 to 124), followed by `signoff run --release` on all four in the same clone (runs 125 to 128, record 028). Later commits add one test, the records and documents, and change no input of the layouts.

Closed at 34acbd8:

- The sources: the total-length rule of release 1.2.1 folded into the RTL, model and bench, whose `tb/` equals the locked bench; the 1.2.1 ECO's patches, stage, configurations and checks left main. The locked bench's twelve runs pass at both periods on the RTL and on both levels' netlists (sign-off `bench` and `gatesim` in all four runs). Record 024 showed the total-length case failing on the RTL of release 1.2 (336 of 336 such frames forwarded).
- The trial at placement with the 1.2 RTL and floorplan (record 026: failing paths by class, SLVT share), and two RTL changes at the top, each with its review row and test: the late selects on `lkp_req_ready` and `lkp_rsp_valid` (R13-3), and the arbiter with `req_valid` at its last levels (R13-4, `make test-arbiter`). The partition needed no RTL change: its paths closed with sizing, SLVT and hold budgets that follow the top.
- Closure at 853 ps (record 027 and this release's record): hold budgets at the partition's inputs that follow the top (R13-6), hold margins at the top that leave the lookup inputs' trunks (R13-7), the top's port buffers, and the spare flops at the top's west end on clock buffers of their own (R13-8). SLVT takes 9.4% of the partition's cells and 19.0% of the top's (`make check-cells`), under the 28% cap.
- Sign-off of both levels at both grades, recorded and with `--release`, and every project check: flat timing across both levels at 853 and 960 ps, SS and FF, both modes; scan shift through all 19 chains; four-state reset; cells and SLVT on 17 netlists; views within 3 ps of their layouts; LEF and GDS against the routed DEF; the top's drop at the bumps; the floorplan and spare checks; the top's bench at gate level, 48 of 48 on the synthesized and on the routed top; `make survivors`.

Closed after the build, at 56a534a:

- Mutant 28 of the partition's new draw, the final-checks flag of tracker entry 15 stuck set, survived the locked bench at 853 ps, whose late-short-end case meets eight of a port's 32 tracker entries. `make test-final-flag` runs that case through every entry with the bench's own scoreboard; it passes on the RTL and fails the mutant on every port's 15th frame, and CI runs it.

Open:

- Mutant 28 stays a survivor of sign-off's `mutants` check at 853 ps, which runs the locked bench; the partition's score there is 27 of 30 (at least 26 required). At 960 ps the bench's `fabric_reset` run catches it (28 of 30). Survivors 7 and 19 are proven unobservable (`make survivors`), and at the top survivors 16 and 23 of release 1.0 remain, for the reasons given under release 1.0.
- The mutant proofs start from an all-zero state, and two properties that the holding buffer's proof rests on come from the RTL without proof.
- The SRAM macros' typical-only views and missing layout, the partition's size below the 25,000 estimate (18,988 cells at synthesis with sixteen slots), and the delay cells' 25 ps steps, as in release 1.2.
- The workload's power and drop at 853 ps are measured at 112.5 Gb/s a port, above line rate, because the locked bench spaces its frames in cycles.
- The six spare flops at the top's west end that R13-8 put on buffers of their own are clocked 565 to 575 ps after the clock port at SS, 27 to 37 ps after the latest other register, which sets the top's clock skew figure at 69.3 ps. They have no timed path; an ECO that takes one must time it with that arrival.

## Release 1.2.1

Release 1.2.1 adds one rule to the IP length check, from *Requirements for IP Version 4 Routers* (RFC 1812), section 5.2.2: an IPv4 frame whose total length is smaller than IHL x 4 fails it, at every length and tag depth (`doc/interface.rst`). The rule is decided with the frame's end, as the rest of the length check is, so no error becomes known earlier or later than in release 1.2 and both latencies stay. Release 1.2 checks the total length only against the frame length, so it forwards such frames when they pass the other checks, a 64-byte frame with padding among them.

Release 1.2.1 is a metal-only ECO on the routed partition of release 1.2, whose base layers are frozen. Its ECO material (the patches, the ECO stage, its configurations, targets and checks named in this section) left the tree with release 1.3, whose sources carry the rule; it stands at the commit that the table of earlier releases gives. The RTL, model and bench changes are patches in `eco/`, which `make eco2` applies to a copy in `build/eco2/src`, and the release's sources and layout scripts stay as they are, so `make` rebuilds the databases of release 1.2 as before. The condition joins the length check's end-beat flags (`u_length_check.flagged_end_q`), because the parser's frame fields belong to the next frame from the cycle after the end beat. The ECO stage (`flow/eco_length_check.tcl` and the scripts it hands on to) maps the change by hand onto 19 spare gates of the three clusters nearest the parser's frame registers, rewires them and the flags register's input, and routes only the new connections, in a scratch database where every other net is held as special wiring, below M5. The result is spliced into the release's DEF (`doc/floorplan.rst`, Spares taken in release 1.2.1, and record 024). The top keeps the layout of release 1.2 and is timed and signed off again with the ECO'd partition's views and GDS, with an ordinary configuration as in release 1.1.1.

The figures come from commit 496f2d0, cloned afresh beside the project's checkout into an empty build folder and built with `make signoff SIGNOFF_ECO2_FLAGS=--record`, which rebuilt release 1.2 and the ECO, ran the sign-off command on the four configurations one at a time, the two of release 1.2 with their `record` check (runs 97 and 98) and the ECO's with `--record` (runs 99 and 100), and ran the project's checks on both builds, followed by `signoff run --release` on the ECO's two configurations in the same clone (runs 101 and 102, record 025). The layer comparison then showed V9 and the pad layer unchanged too, so the partition's configuration froze them as well (fb09900), and its `--release` run was repeated on the same build (run 103).

Closed at 496f2d0:

- The rule in the length check, the reference model and a directed case of the `layers` run on every port at line rate, behind no, one and two tags, back to back both ways: IHL-5 frames of 64 bytes at total lengths 0, 10 and 19, IHL-15 frames at 56 to 59 that end exactly at L3 base + total length + 4 bytes, with the header reaching into the FCS and the checksum solved together with it, and controls at IHL x 4. The case fails on the release RTL with 336 of 336 such frames forwarded (`make test-eco2-case`) and passes on the patched RTL, on the ECO's netlists in sign-off's gate-level check and in the simulator (`make check-gatesim-eco2`, 48 of 48).
- The ECO on the spares: 19 gates taken from clusters 02, 03 and 05, 13.4 to 28.1 um from the flags register, no flop; 0 cells added, removed, resized or moved; 45 nets routed again (19 new, 21 tapped by a branch, 5 tie nets trimmed to their remaining pins), every tapped net's old wiring in place, while the router reshaped 17 and 6 wiring elements of the tie-low nets of clusters 03 and 02; every mask from V4 to the pad layer frozen, so the change needs the masks of M1 to M4 and V1 to V3; the netlist proven equal to the patched RTL by eqcheck with the unused spares left out (`make eco2-equiv-ctp_port`) and by sign-off's `equiv` and `rtl`.
- Sign-off of all four configurations in one build, the release's with its `record` check, and the project's checks on both builds: flat timing, scan shift, four-state reset, cells and SLVT, views, LEF and GDS against DEF, the drop at the bumps, the spares (`make check-spares-eco2`) and the top held to release 1.2 (`make check-top-unchanged`).
- Slack against release 1.2: the partition +3.0 ps setup (1.2: +3.5 ps) on the same path, an input port into its boundary register whose budget follows the latest register clock, which arrives 0.4 ps later with the new wires beside it; hold +9.1 ps on the same path. The top is unchanged at +16.8 ps and +17.9 ps. The new logic's own worst path runs through the spare inverter and OAI21 into the flags register, +18.6 ps at SS, which is now the worst path of flat timing (1.2: +22.2 ps on another path).
- The ECO's fault cases: a tapped net's moved wiring fails the splice (`make test-eco2-splice`), `dont_touch` on a spare stops the rewire until the stage clears it (`make test-eco2-dont-touch`), a moved cell of the top fails `check-top-unchanged`, and the spare check fails a moved taken spare, rewired untaken spares and flop faults while two correct ECOs pass (`make test-spares-eco2`).
- The review of the plan (R121-1 to R121-7 in `doc/design_review.rst`). The last of them is a fault found on the way: `make views` had copied no view into `build/handoff` since release 1.1, because it looped over a list that had left the makefile, and `make` now writes the views of both releases.

Open:

- The floorplan checks are not run on the ECO's build, because their prerequisites would lay the levels out again in its folder. Sign-off's frozen placement and base layers and `make check-top-unchanged` hold the placement to the release's instead.
- The reach rule of 25 um binds the release. On the ECO's layout the farthest cell is 38.6 um from an untouched cluster, and the spares of the three clusters used are partly taken.
- The IHL-15 frames of the case are dropped on the patched RTL in a way that a checksum error would look like too; only the run on the release RTL shows them otherwise good. No frame of the case reaches the stomp outcome, because its lengths are too short for release to begin before the end.
- The mutant proofs' assumptions, survivors 16 and 23 at the top, the SRAM macros' typical-only views and missing layout, the partition's size below the 25,000 estimate and the delay cells' 25 ps steps, as in release 1.2.

## Release 1.2

Release 1.2 lays both levels out again from new RTL. The RTL, model and bench carry the IPv4 version check of release 1.1 as ordinary source, so a frame whose IPv4 version is not 4 is handled exactly like one whose IHL is below 5 (`doc/interface.rst`). Both floorplans carry spare cells for the metal-only changes that a taped-out block allows: clusters of 20 cells of every common kind, each with its own tie cells and one scan flop kept off the chains, placed and fixed before the first global placement so that every standard cell of a partition and of the top's band has a complete cluster within 25 um (`doc/floorplan.rst`, Spare cells). They serve no function of this release, only the changes to come. The outlines, pins, macros, grids, clocks and constraints are those of release 1.0, and the partition's core is now fixed in its settings at its RTL-freeze size.

The figures come from commit d251222, cloned afresh beside the project's checkout into an empty build folder and built with `make signoff SIGNOFF_FLAGS=--record`, which laid both levels out to GDS, ran the sign-off command on both levels one at a time and the project's checks beside them (runs 81 and 82), followed by `signoff run --release` on the partition in the same clone (run 83). The top's `--release` run was cut off when the machine stopped, and its build folder was lost, so the clone was built again the same way into a new empty folder: the record (runs 85 and 86) and every project check came out as before, and `signoff run --release` then passed on both levels (runs 87 and 88, record 023).

Closed at d251222:

- The 1.1 function in the RTL, with the version case of the `layers` run, which fails on the 1.0 parser (96 of 96 such frames forwarded, record 020). The 1.1 ECO, its patches, targets and configurations left the tree.
- Spare cells at both levels: 280 in the partition, 800 in the top's band, within 22.1 um and 21.8 um of every cell. The floorplan check holds them to the plan on the placed layouts and `make check-spares-LEVEL` on the routed ones, and both fault cases (a moved spare, a spare in a chain) are caught (`make check-floorplan-faults`). The scan stage, the scan-shift and floorplan checks and CI's equivalence proof leave the spares out by their prefix.
- The trial that came first: one cluster in the routed partition of release 1.0 passed every check of the sign-off command, only the frozen clock tree naming the spare flop as a new sink (runs 62 to 73, record 021).
- Sign-off of both levels, recorded and with `--release`, and every project check on the routed levels: flat timing at SS and FF in both modes, scan shift through all 19 chains, four-state reset, cells and SLVT on 17 netlists, views against layouts, LEF and GDS against the routed DEF, the top's drop at the bumps, the top's gate-level bench, and `make survivors` on the new draw.
- Slack against release 1.0: the partition +3.5 ps setup (1.0: +4.0 ps) and +9.1 ps hold (+5.0 ps); the top +16.8 ps setup (1.0: +27.1 ps) and +17.9 ps hold (+17.4 ps). The partition's worst path is an input port into its boundary register (`cfg_slots[39]`, +3.5 ps) in both releases, set by its port budget, and no spare or cell of the version check lies on a worst path of either level. The top gives 10.3 ps away on its worst paths of release 1.0 too, from `lkp_req_ready` into the channel output registers and their clock gates, which follow where the top's registers stand against the partitions' (record 023). Three findings of the layout work are in `doc/design_review.rst` (R12-6 to R12-8, record 022): the spare flops distorted the top's tree until they were taken off it while it is built, the slew of the `scan_en` nets was hidden from repair by its case analysis, and the top's stages did not rerun on a changed partition.

Open:

- The mutant proofs start from an all-zero state, and two properties that the holding buffer's proof rests on come from the RTL without proof. At the top, survivors 16 and 23 of release 1.0 remain, for the reasons given under release 1.0.
- The SRAM macros' typical-only views and missing layout, the partition's size below the 25,000 estimate, and the delay cells' 25 ps steps, as in release 1.0.

## Earlier releases

Every release stays buildable from its own commit. Check it out in a fresh clone beside the project's checkout, link `build/` to an empty folder, and run the command.

| Release | Commit | Command | Result |
|---|---|---|---|
| 1.0 | 76c33c9 (tag `v1.1.1`) or e5f2626 | `make signoff SIGNOFF_ECO1_FLAGS=--record` | both levels of 1.0 to GDS and signed off (runs 50, 51), byte for byte the release build of 66b635c |
| 1.1 | 76c33c9 (tag `v1.1.1`) or e5f2626 | the same run | the ECO'd partition and the 1.1 top signed off (runs 52 to 55) |
| 1.2 | the commit tagged `v1.2`, or d251222 | `make signoff SIGNOFF_FLAGS=--record` | both levels of 1.2 signed off (runs 81 to 88) |
| 1.2.1 | the commit tagged `v1.2.1` (ed1fd60), or fb09900 | `make signoff SIGNOFF_ECO2_FLAGS=--record` | both levels of 1.2 and of the ECO signed off, the 1.2 configurations against their record (runs 97 to 103, built from 496f2d0, whose build inputs are those of fb09900 but for the ECO's frozen layers) |
| 1.3 | the commit tagged `v1.3` (f0fd4ec), or 34acbd8 | `make signoff SIGNOFF_FLAGS=--record` | both levels of 1.3 signed off at both grades (runs 121 to 128) |

## Release 1.1.1

Release 1.1.1 signed off the top of release 1.1 with an ordinary configuration. That top has no ECO of its own: it is the released top's layout, timed and signed off again with the ECO'd partition's views and GDS, so its configuration lost its frozen table and cell goals, whose check the sign-off command refuses on a layout equal to its start, and `make check-top-unchanged` held its DEF and netlist to release 1.0 byte for byte. The figures come from commit e5f2626, cloned afresh beside the project's checkout and built with `make signoff SIGNOFF_ECO1_FLAGS=--record`, followed by `signoff run --release` on both 1.1 configurations (runs 50 to 55, record 019): SIGNOFF PASS for all four configurations in every run, with the 1.0 configurations' `record` check passing.

## Release 1.1

Release 1.1 added the IPv4 version check as an ECO. Its targets (`make eco`, `bench-eco1`, `test-eco1-case`, `checks-eco1` and the rest named below) are in the tree at the commit that the table of earlier releases gives, and left it with release 1.2. In release 1.1 an IPv4 frame whose version field is not 4 is handled exactly like one whose IHL is below 5, so its header check fails and its L4 is absent (`doc/interface.rst`, which keeps the 1.0 rule in its last section). The RTL, constraints and layout scripts of release 1.0 are as they were, and `make` still rebuilds its databases: the release build of cd938e2 gave both levels' DEFs equal byte for byte to those of 66b635c. The 1.0 bench gained the phases for the mutant survivors below, and the check scripts take the ECO's paths without a change in what they do for 1.0. The RTL, model and bench changes are patches in `eco/`, which `make eco` applies to a copy in `build/eco1/src` before it synthesizes both levels again, runs the ECO stage on the routed 1.0 partition (`flow/eco_version_check.tcl`), writes the top of release 1.1 with the ECO'd partition's views (`flow/eco_top.tcl`), proves the ECO's netlist equal to the patched RTL and writes the hand-off views as `LEVEL_eco1.*` beside those of 1.0. The ECO is not metal-only: its 40 cells stand on the base layers, because the release has no spare cells (`runs/016-ipv4-version-eco.rst`).

The figures come from commit cd938e2, cloned afresh into an empty build folder and built with `make signoff SIGNOFF_ECO1_FLAGS=--record`, which rebuilt both levels of 1.0 and of 1.1, signed off all four configurations and ran the project's checks on both builds, followed by `signoff run --release` on the two 1.1 configurations (runs 44 to 49, record 018).

Closed at cd938e2:

- The version check in the parser, its reference model and a directed case of the `layers` run: versions 0, 5, 6 and 15 with a correct checksum and an IHL of 5, and a version 4 control, behind no, one and two tags on every port at line rate. The case fails on the release RTL (`make test-eco1-case`: 96 of 96 such frames forwarded) and passes on the patched RTL, in sign-off's gate-level check of the ECO's netlist and in the project's gate-level run (`make check-gatesim-eco1`).
- The ECO on the routed partition: 40 cells added, none moved, resized or removed, the ports, pins, outline, placement and clock tree of 1.0 kept (sign-off's frozen check), no register added, and the netlist proven equal to the patched RTL (`make eco-equiv-ctp_port`).
- Sign-off of the ECO'd partition, recorded and with `--release`, and of both 1.0 configurations from the same build, whose `record` check still passes.
- The project's checks on the 1.1 build: flat timing at SS and FF in both modes, scan shift through all 19 chains, four-state reset, cells and SLVT on every netlist, views against layouts, LEF and GDS against the routed DEF, the top's drop at the bumps and the top held to the release (`make checks-eco1`).
- The review of the ECO's risks (DR-33 and DR-34 in `doc/design_review.rst`).
- The partition's mutant survivors 7, 19 and 28 of release 1.0: each has a bench phase aimed at it, survives it, and is proven unobservable at its unit's outputs toward the ports (`make survivors`, `runs/017-mutant-survivors.rst`).
- The top's placed picture now shows the band's cells.

Open:

- The top of release 1.1 was not signed off at cd938e2, because its configuration held a frozen table and the sign-off command refuses a frozen check on a final layout equal to its start (runs 47 and 49). Release 1.1.1 closed this.
- The mutant proofs start from an all-zero state, and two properties that the holding buffer's proof rests on come from the RTL without proof. At the top, survivors 16 and 23 of release 1.0 remain, with the reasons given below.
- The ECO's gate-level run in the simulator has port 0 as the ECO's netlist and the other seven partitions as RTL, because with eight partition netlists the `single` run had not ended after about six minutes, where it takes about three with one.
- The SRAM macros' typical-only views and missing layout, the partition's size below the 25,000 estimate, and the delay cells' 25 ps steps, as in release 1.0.

## Release 1.0

Release 1.0 is signed off at both levels and stays buildable. Its figures come from commit 66b635c, built from a fresh clone into an empty build folder with `make signoff`, which rebuilt both levels to GDS and ran the project's own checks, followed by `signoff run --record` and `signoff run --release` for each level (runs 37 to 40, record 015). The sign-off command does not take `--record` and `--release` in one run, so the record comes from the `--record` runs and the release runs compare against it.

Closed at 66b635c:

- The specification, three reviews of the plan and one of the closure changes (DR-1 to DR-32), and the Murphi models of the lookup protocol.
- The RTL of both levels, frozen at 8f3fa14 (one comment changed since, with no logic change), the reference model and the self-checking testbench, whose twelve runs pass with 100% line and branch coverage at both levels. The bench drives every input from a process of its interface, because the sign-off command's Verilator model left eight decode nets stale under writes made through a virtual interface (`tools/README.rst`, `make test-bench-drive`).
- The DR-13 and DR-14 arrival orders at the response router, each of which fails on the router before c5171ed.
- Both levels to GDS with the hand-off views, each view within 3 ps of its layout, and the LEF and GDS equal to the routed layouts.
- Sign-off of both levels, with the top's gate-level bench, power and drop in the command itself.
- One clock arrival across the hierarchy: flat timing across both levels passes at SS and FF in both modes.
- Balanced scan chains, 17.7 us a load at 100 MHz, and the project's checks of scan shift, four-state reset, cells, the top's drop at the bumps and its gate-level bench in the simulator.

Open:

- Five mutants survive, within the command's bars. At the top, the length check's early-error flag (survivor 16) makes an early error reach the release decision a beat later or only with the final checks, and the interface leaves to internal timing when an error becomes known, so no rule at the ports tells the two apart; the reset of the configuration stage (survivor 23) differs only after a core reset of one to three cycles, which the 16-cycle minimum rules out. At the partition, the inverted write clock of one holding-buffer macro (7), the lost reset of the stomp flag (19) and one header-end bit of the parser on the first beat (28) survive; they look unobservable at the ports, but no run has shown it. Release 1.1 closes this with a proof run.
- The partition comes to 18,959 cells with sixteen slots, below the 25,000 estimate, and no function is added to reach it.
- The SRAM macros have a typical timing view and no layout in the kit, so every figure through them is an estimate and their layout must be merged at the chip.
- The tree's delay cells at the partition pins come in steps of about 25 ps at SS, so a partition's registers can stay up to about 15 ps from the top's mean after the ECO's trim.

Runs are listed in `runs/index.rst`, and `doc/integration.rst` is the integrator's guide to the macro.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make` | both levels of release 1.3.1 to GDS, and their hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC of both grades) in `build/handoff` |
| `make bench` | the twelve runs of the self-checking testbench at 853 ps (`BENCH_DESIGN=designs/cymbal_ctp.json` for 960 ps) |
| `make model` | the Murphi models of the lookup protocol (outside CI) |
| `make ci` | the test command: function checks with mutants at 853 ps, the partition through placement with the floorplan, spare and flow checks and their fault cases, equivalence, early sign-off of both levels, the arbiter's equivalence test, the case that catches mutant 28 and the project's own scripts |
| `make layouts` | both levels to routed layouts and GDS |
| `make signoff` | both levels rebuilt to GDS, the sign-off command run on the four configurations one at a time (`ctp_port_fast`, `cymbal_ctp_fast`, `ctp_port`, `cymbal_ctp`, flags in `SIGNOFF_FLAGS`), beside the project's own checks, then the top's drop at the bumps |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make checks` | scan shift, four-state reset and flat timing at both grades, the views against their layouts, LEF and GDS against the routed DEF, the floorplan check of both levels, the spare check of both routed levels, and the level reports |
| `make check-spares-LEVEL` | the spare cells of a routed level held to the spare stage's list, ties and reach |
| `make image-spares-LEVEL` | a placed picture of a level with its spare clusters framed |
| `make spare-trial` | one spare cluster added to a routed partition given in `SPARE_TRIAL_BASE`, the trial of record 021 |
| `make check-ir-top` | the top's static drop fed at the bumps, the project's own estimate, with the partition's power from the record of `ctp_port_fast` |
| `make check-gatesim-top` | the top's bench on its synthesized and routed netlists in the simulator |
| `make check-cells` | every netlist built so far against the cell list and the SLVT cap, with each netlist's SLVT share |
| `make test-arbiter` | the lookup arbiter against release 1.2's, one million cycles of random requests with every output compared |
| `make test-final-flag` | the bench's late-short-end case through every tracker entry, which passes on the RTL and catches mutant 28 of the partition's draw |
| `make survivors` | the proofs that the partition's mutant survivors are unobservable, each with a control that must fail |

`make ci` is the test command, and `.ci/run` calls it.

## Documents

- `doc/plan.rst`: the design plan, with rates, clocks, speed grades, latency budget, resets, test and power.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify the block from.
- `doc/integration.rst`: what the chip must give the macro, and what the hand-off views hold.
- `doc/floorplan.rst`: outlines, macros, pins, grids, clock and scan, derived from the netlists.
- `doc/constraints.rst`: the constraints by grade and mode, and the partition's port budgets at both grades.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `runs/index.rst`: the run table and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step that each runs.
