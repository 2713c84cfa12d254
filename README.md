# Cymbal-CTP

Cymbal-CTP is an eight-port cut-through header parser with speculative lookup issue for a low-latency trading switch. It takes the 128-bit beats of eight 100GbE ports, extracts header fields through sixteen programmable extractor slots into one 192-bit lookup key per frame, sends the key to a forwarding engine over two valid/ready lookup channels, holds each frame in SRAM until its verdict returns, and releases the frames in arrival order with FCS, IPv4 checksum and length checks. It is built on ASAP7 under a yield-approved cell list at 1.042 GHz, as eight hardened partitions (`ctp_port`) under a top level (`cymbal_ctp`), with 24 SRAM macros inside the partitions.

![Routed top: the eight partitions in a row, port 0 at the west, under the 40 um band of the top's own cells](doc/images/cymbal_ctp_routed.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, recorded (runs 37 and 38) and with `--release` (runs 39 and 40) | runs 37 to 40 |
| Core clock, partition | 960 ps at SS with OCV | setup +4.0 ps at SS, hold +5.0 ps at FF, sign-off | run 37 |
| Core clock, top | 960 ps at SS with OCV | setup +27.1 ps at SS, hold +17.4 ps at FF, sign-off | run 38 |
| Core clock across both levels | flat timing, budgets from the mean over all registers | setup +15.5 ps at SS, hold +9.0 ps at FF, both modes, with both levels' parasitics | run 36, `make checks` |
| Clock skew | port registers within the specification's port skew of the mean | top port skew 8.3 ps on clk_core and 10.2 ps on clk_fabric, skew 18.2 ps, partition 8.7 ps; partitions' registers within 10.4 ps of the top's at SS, 15.2 ps at FF | runs 38 and 36 |
| Static IR drop | 1% partition, 2% top, per rail | partition 0.66% VDD, 0.57% VSS; top 1.52% VDD, 1.56% VSS at the bumps of `doc/integration.rst` | runs 37 and 38 |
| Power | measured on the sustained workload | partition 25.4 mW, top's own cells 5.6 mW; 209 mW for the whole macro | runs 37 and 38 |
| Cells per partition (estimate) | about 25,000 | 18,959 at synthesis, 23,027 placed and routed, with `NUM_SLOTS` = 16, the most accepted | run 37 |
| Cells at the top (estimate) | about 14,000 | 15,470 at synthesis, 34,613 placed and routed; 218,829 placed over both levels | run 38 |
| SLVT share | under 28% at each level | 0% at both levels, routed netlists included | `make check-cells`, run 36 |
| Outline | about 3 to 1, set at RTL freeze | 469.440 x 172.260 um (80,866 um2 at most), 2.73 to 1; partitions 54.000 x 125.280 um (6,766 um2 at most) | runs 37 and 38 |
| Scan | balanced chains | 18 core chains of 1,770 or 1,772 flops and one of 78 on the fabric clock, 17.7 us a load at 100 MHz; every chain shifts in simulation | run 36 |
| Views | match the layouts | within 0.5 ps (SS) and 1.7 ps (FF) at the partition, 2.4 ps and 0.7 ps at the top; LEF and GDS equal to the routed layouts | run 36, `make checks` |
| Port rate, 64-byte frames | 100,000 Mbps on every port | 100,000 Mbps | bench `workload` |
| Lost frames | 0 | 0 | bench `workload` |
| Lookup latency | at most 8 cycles | 8 cycles | bench `workload` |
| Release latency | at most 10 cycles | 5 cycles | bench `workload` |
| Gate-level bench | every run on the synthesized and routed netlists | 24 of 24 at each level in sign-off, 96 of 96 in the simulator | runs 37 and 38, `make check-gatesim-top` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels, no exclusion | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | partition 27 of 30, 20 of 20 in control, top 28 of 30, 20 of 20 in control | sign-off mutants check |

## Release 1.0

This is release 1.0, and the block is signed off. The figures come from commit 66b635c, built from a fresh clone into an empty build folder with `make signoff`, which rebuilt both levels to GDS and ran the project's own checks, followed by `signoff run --record` and `signoff run --release` for each level (runs 37 to 40, record 015). The sign-off command does not take `--record` and `--release` in one run, so the record comes from the `--record` runs and the release runs compare against it.

Closed at 66b635c:

- The specification, three reviews of the plan and one of the closure changes (DR-1 to DR-32), and the Murphi models of the lookup protocol.
- The RTL of both levels, frozen at 8f3fa14 (one comment changed since, with no logic change), the reference model and the self-checking testbench, whose twelve runs pass with 100% line and branch coverage at both levels. The bench drives every input from a process of its interface, because the sign-off command's Verilator model left eight decode nets stale under writes made through a virtual interface (`tools/README.rst`, `make test-bench-drive`).
- The DR-13 and DR-14 arrival orders at the response router, each of which fails on the router before c5171ed.
- Both levels to GDS with the hand-off views, each view within 3 ps of its layout, and the LEF and GDS equal to the routed layouts.
- Sign-off of both levels, with the top's gate-level bench, power and drop in the command itself.
- One clock arrival across the hierarchy: flat timing across both levels passes at SS and FF in both modes.
- Balanced scan chains, 17.7 us a load at 100 MHz, and the project's checks of scan shift, four-state reset, cells, the top's drop at the bumps and its gate-level bench in the simulator.

Open:

- Five mutants survive, within the command's bars. At the top, the length check's early-error flag (survivor 16) makes an early error reach the release decision a beat later or only with the final checks, and the interface leaves to internal timing when an error becomes known, so no rule at the ports tells the two apart; the reset of the configuration stage (survivor 23) differs only after a core reset of one to three cycles, which the 16-cycle minimum rules out. At the partition, the inverted write clock of one holding-buffer macro (7), the lost reset of the stomp flag (19) and one header-end bit of the parser on the first beat (28) survive; they look unobservable at the ports, but no run has shown it.
- The partition comes to 18,959 cells with sixteen slots, below the 25,000 estimate, and no function is added to reach it.
- The SRAM macros have a typical timing view and no layout in the kit, so every figure through them is an estimate and their layout must be merged at the chip.
- The tree's delay cells at the partition pins come in steps of about 25 ps at SS, so a partition's registers can stay up to about 15 ps from the top's mean after the ECO's trim.

Runs are listed in `runs/index.rst`, and `doc/integration.rst` is the integrator's guide to the macro.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make` | both levels to GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make bench` | the twelve runs of the self-checking testbench |
| `make model` | the Murphi models of the lookup protocol (outside CI) |
| `make ci` | the test command: function checks with mutants, the partition through placement with the floorplan and flow checks, equivalence, early sign-off of both levels, and the project's own scripts |
| `make layouts` | both levels to routed layouts and GDS |
| `make signoff` | every level rebuilt to GDS, the sign-off command run on each (flags in `SIGNOFF_FLAGS`, such as `--release --record`), and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make checks` | scan shift, four-state reset and flat timing checks, the views against their layouts, LEF and GDS against the routed DEF, and the level reports |
| `make check-ir-top` | the top's static drop fed at the bumps, the project's own estimate |
| `make check-gatesim-top` | the top's bench on its synthesized and routed netlists in the simulator |
| `make check-cells` | every netlist built so far against the cell list and the SLVT cap |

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
