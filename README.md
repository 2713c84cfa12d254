# Cymbal-CTP

Cymbal-CTP is an eight-port cut-through header parser with speculative lookup issue for a low-latency trading switch. It takes the 128-bit beats of eight 100GbE ports, extracts header fields through sixteen programmable extractor slots into one 192-bit lookup key per frame, sends the key to a forwarding engine over two valid/ready lookup channels, holds each frame in SRAM until its verdict returns, and releases the frames in arrival order with FCS, IPv4 checksum and length checks. It is built on ASAP7 under a yield-approved cell list at 1.042 GHz, as eight hardened partitions (`ctp_port`) under a top level (`cymbal_ctp`), with 24 SRAM macros inside the partitions. Release 1.1 adds the IPv4 version check of *Requirements for IP Version 4 Routers* (RFC 1812), section 5.2.2, as an ECO of 40 cells on the routed partition of release 1.0, and release 1.1.1 signs off its top.

![Routed top: the eight partitions in a row, port 0 at the west, under the 40 um band of the top's own cells](doc/images/cymbal_ctp_routed.png)

## Targets and results

Release 1.0 figures come from its release build of commit 66b635c. Release 1.1 figures come from the release build of commit e5f2626 (runs 50 to 55, record 019), which gave the figures of the release build of cd938e2 (runs 44 to 49, record 018) again, to the last digit.

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels, recorded (runs 37, 38) and with `--release` (runs 39, 40) | PASS at both levels, recorded (runs 52, 53) and with `--release` (runs 54, 55), in release 1.1.1 |
| Core clock, partition | 960 ps at SS with OCV | setup +4.0 ps at SS, hold +5.0 ps at FF (run 37) | setup +5.3 ps, hold +4.7 ps (run 52) |
| Core clock, top | 960 ps at SS with OCV | setup +27.1 ps, hold +17.4 ps (run 38) | setup +27.1 ps, hold +17.4 ps (run 53) |
| Core clock across both levels | flat timing, budgets from the mean over all registers | setup +15.5 ps at SS, hold +9.0 ps at FF, both modes (run 36) | setup +15.2 ps, hold +9.0 ps, both modes (release build of 1.1.1) |
| Clock skew | port registers within the specification's port skew of the mean | top port skew 8.3 ps on clk_core, 10.2 ps on clk_fabric, skew 18.2 ps, partition 8.7 ps (runs 38, 36) | the same tree, skew as in 1.0 (runs 52, 53) |
| Static IR drop | 1% partition, 2% top, per rail | partition 0.66% VDD, 0.57% VSS; top 1.52%, 1.56% (runs 37, 38) | partition 0.66%, 0.57%; top 1.52%, 1.56% (runs 52, 53) |
| Power | measured on the sustained workload | partition 25.4 mW, macro 209 mW (runs 37, 38) | partition 25.4 mW, macro 209 mW (runs 52, 53) |
| Cells per partition (estimate) | about 25,000 | 18,959 at synthesis, 23,027 placed, `NUM_SLOTS` = 16, the most accepted (run 37) | 18,762 at synthesis of the patched RTL, 23,067 placed, 40 added by the ECO (run 52) |
| Cells at the top (estimate) | about 14,000 | 15,470 at synthesis, 34,613 placed; 218,829 over both levels (run 38) | unchanged; 219,149 placed over both levels (run 53) |
| ECO | cells_moved 0, cells_removed 0, cells_added within the patched synthesis's bound | not applicable | partition: 0 moved, 0 removed, 0 resized, 40 added (at most 68), 83 nets routed again (run 52); top: no ECO of its own, its DEF and netlist equal the release's (`make check-top-unchanged`) |
| SLVT share | under 28% at each level | 0% at both levels, routed netlists included (`make check-cells`) | 0%, the ECO's netlists included (release build of 1.1.1) |
| Outline | about 3 to 1, set at RTL freeze | 469.440 x 172.260 um, 2.73 to 1; partitions 54.000 x 125.280 um | unchanged |
| Scan | balanced chains | 18 core chains of 1,770 or 1,772 flops and one of 78, 17.7 us a load at 100 MHz (run 36) | unchanged, no register added; every chain shifts (release build of 1.1.1, `make checks-eco1`) |
| Views | match the layouts | within 0.5 ps and 1.7 ps at the partition, 2.4 ps and 0.7 ps at the top (run 36) | within 0.8 ps (SS) and 1.6 ps (FF) at the partition, 2.5 ps and 0.8 ps at the top (release build of 1.1.1, `make checks-eco1`) |
| Port rate, 64-byte frames | 100,000 Mbps on every port | 100,000 Mbps (bench `workload`) | 100,000 Mbps |
| Lost frames | 0 | 0 | 0 |
| Lookup latency | at most 8 cycles | 8 cycles | 8 cycles |
| Release latency | at most 10 cycles | 5 cycles | 5 cycles |
| IPv4 version check | a version other than 4 fails as an IHL below 5 | not checked | the `layers` run's version case passes on the patched RTL and on the ECO's netlist, and fails on the release RTL (`make test-eco1-case`) |
| Gate-level bench | every run on the synthesized and routed netlists | 24 of 24 at each level in sign-off, 96 of 96 in the simulator | 24 of 24 at each level in sign-off (runs 52, 53), 48 of 48 in the simulator with port 0 as the ECO's netlist |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | 100% and 100% on the patched RTL |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 of 30, top 28 of 30, 20 of 20 in control at both | partition 28 of 30, top 28 of 30, 20 of 20 in control at both |

## Release 1.1.1

Release 1.1.1 signs off the top of release 1.1 with an ordinary configuration. That top has no ECO of its own: it is the released top's layout, timed and signed off again with the ECO'd partition's views and GDS. Its configuration (`signoff/cymbal_ctp_eco1.toml`) therefore has no frozen table and no cell goals, whose check the sign-off command refuses to run on a layout equal to its start, and `signoff/pending` is empty. `make check-top-unchanged` stays in `make signoff` as the project's own check that the 1.1 top is the 1.0 top, DEF and netlist byte for byte. The RTL, constraints and layout scripts are those of release 1.1.

The figures come from commit e5f2626, cloned afresh beside the project's checkout into an empty build folder and built with `make signoff SIGNOFF_ECO1_FLAGS=--record`, followed by `signoff run --release` on both 1.1 configurations in the same clone (runs 50 to 55, record 019). Both levels of 1.0 and of 1.1 rebuilt byte for byte equal to the release build of cd938e2, and every figure equals that build's.

| Configuration | Run | Verdict |
|---|---|---|
| `ctp_port` (1.0) | 50 | SIGNOFF PASS, 29 passed |
| `cymbal_ctp` (1.0) | 51 | SIGNOFF PASS, 30 passed |
| `ctp_port_eco1` (1.1), `--record` | 52 | SIGNOFF PASS, 29 passed |
| `cymbal_ctp_eco1` (1.1), `--record` | 53 | SIGNOFF PASS, 29 passed |
| `ctp_port_eco1` (1.1), `--release` | 54 | SIGNOFF PASS, 30 passed |
| `cymbal_ctp_eco1` (1.1), `--release` | 55 | SIGNOFF PASS, 30 passed |

Releases 1.0 and 1.1 are rebuilt and signed off by `make signoff SIGNOFF_ECO1_FLAGS=--record` at commit e5f2626 or at the release commit of 1.1.1 (tag `v1.1.1`), which adds only documents to it.

## Release 1.1

Release 1.1 adds the IPv4 version check: an IPv4 frame whose version field is not 4 is handled exactly like one whose IHL is below 5, so its header check fails and its L4 is absent (`doc/interface.rst`, which keeps the 1.0 rule in its last section). The RTL, constraints and layout scripts of release 1.0 are as they were, and `make` still rebuilds its databases: the release build of cd938e2 gave both levels' DEFs equal byte for byte to those of 66b635c. The 1.0 bench gained the phases for the mutant survivors below, and the check scripts take the ECO's paths without a change in what they do for 1.0. The RTL, model and bench changes are patches in `eco/`, which `make eco` applies to a copy in `build/eco1/src` before it synthesizes both levels again, runs the ECO stage on the routed 1.0 partition (`flow/eco_version_check.tcl`), writes the top of release 1.1 with the ECO'd partition's views (`flow/eco_top.tcl`), proves the ECO's netlist equal to the patched RTL and writes the hand-off views as `LEVEL_eco1.*` beside those of 1.0. The ECO is not metal-only: its 40 cells stand on the base layers, because the release has no spare cells (`runs/016-ipv4-version-eco.rst`).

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

- The top of release 1.1 was not signed off at cd938e2: its configuration held a frozen table, and the sign-off command refuses a frozen check on a final layout equal to its start (runs 47 and 49). Release 1.1.1 closes this.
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
| `make` | both levels of releases 1.0 and 1.1 to GDS, and their hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make bench` | the twelve runs of the self-checking testbench |
| `make model` | the Murphi models of the lookup protocol (outside CI) |
| `make ci` | the test command: function checks with mutants, the partition through placement with the floorplan and flow checks, equivalence, early sign-off of both levels, the project's own scripts, and the function checks of the 1.1 partition on the patched copy |
| `make layouts` | both levels to routed layouts and GDS |
| `make signoff` | both releases rebuilt to GDS, the sign-off command run on all four configurations one at a time (flags in `SIGNOFF_FLAGS`, and `SIGNOFF_ECO1_FLAGS` for the 1.1 ones), beside the project's own checks on both builds |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make checks` | scan shift, four-state reset and flat timing checks, the views against their layouts, LEF and GDS against the routed DEF, and the level reports |
| `make check-ir-top` | the top's static drop fed at the bumps, the project's own estimate |
| `make check-gatesim-top` | the top's bench on its synthesized and routed netlists in the simulator |
| `make check-cells` | every netlist built so far against the cell list and the SLVT cap |
| `make eco` | release 1.1: the patched copy, both levels synthesized again, the ECO on the routed partition, the top's GDS and views, equivalence and the hand-off views, in `build/eco1` |
| `make bench-eco1` | the twelve bench runs on the patched copy |
| `make test-eco1-case` | the patched model and bench on the release RTL, which must fail in the version case |
| `make checks-eco1` | the project's checks on the 1.1 build, its gate-level run and `check-top-unchanged` included |
| `make survivors` | the proofs that the partition's mutant survivors are unobservable, each with a control that must fail |

`make ci` is the test command, and `.ci/run` calls it.

## Documents

- `doc/plan.rst`: the design plan, with rates, clocks, latency budget, resets, test and power.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify the block from.
- `doc/integration.rst`: what the chip must give the macro, and what the hand-off views hold.
- `doc/floorplan.rst`: outlines, macros, pins, grids, clock and scan, derived from the netlists.
- `doc/constraints.rst`: the constraints by mode and the partition's port budgets.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `runs/index.rst`: the run table and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step that each runs.
