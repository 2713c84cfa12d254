# Cymbal-CTP

Cymbal-CTP is an eight-port cut-through header parser with speculative lookup issue for a low-latency trading switch. It takes the 128-bit beats of eight 100GbE ports, extracts header fields through sixteen programmable extractor slots into one 192-bit lookup key per frame, sends the key to a forwarding engine over two valid/ready lookup channels, holds each frame in SRAM until its verdict returns, and releases the frames in arrival order with FCS, IPv4 checksum and length checks. It is built on ASAP7 under a yield-approved cell list at 1.042 GHz, as eight hardened partitions (`ctp_port`) under a top level (`cymbal_ctp`), with 24 SRAM macros.

The design is **not signed off**. The partition passes every check of the sign-off command (SIGNOFF PASS, run 25). The top passes every check but three, which fail in the command's own gate-level simulation model and stand in `signoff/pending` as faults of the tool, with the project's own checks in their place. The project's flat timing across both levels misses 34.7 ps on the lookup output ports, which it times from a different clock mean than sign-off. The RTL is frozen at commit 8f3fa14.

![Routed partition](doc/images/ctp_port_routed.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 960 ps at SS with OCV | setup +7.4 ps at SS, hold +9.4 ps at FF, sign-off | run 25 |
| Core clock, top | 960 ps at SS with OCV | setup +8.1 ps at SS, hold +17.4 ps at FF, sign-off; flat across both levels with their parasitics, hold +9.5 ps at FF, setup -34.7 ps at SS on the `lkp_` outputs, **missed** | run 31, `make checks` |
| Clock skew at the top | port registers within 30 ps of the mean | skew 42.4 ps, port skew 17.8 ps | run 31 |
| Cells per partition (estimate) | about 25,000 | 18,959 at synthesis, 22,807 placed, with `NUM_SLOTS` = 16, the most accepted | run 25 |
| Cells at the top (estimate) | about 14,000 | 15,470 at synthesis, 37,316 placed | run 31 |
| SLVT share | under 28% at each level | 0% at both levels, routed netlists included | `make check-cells` |
| Partition utilization | 56% at placement | 55.7% placed, 59.7% routed | run 25 |
| Outline | about 3 to 1, set at RTL freeze | 469.440 x 172.260 um, 2.73 to 1, partitions 54.000 x 125.280 um | run 24 |
| Static IR drop | 1% partition, 2% top | partition 0.66% in sign-off; top 1.46% VDD and 1.50% VSS, own estimate at the bumps | runs 25 and 31, `make check-ir-top` |
| Port rate, 64-byte frames | 100,000 Mbps on every port | 100,000 Mbps | bench `workload` |
| Lost frames | 0 | 0 | bench `workload` |
| Lookup latency | at most 8 cycles | 8 cycles | bench `workload` |
| Release latency | at most 10 cycles | 5 cycles | bench `workload` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | CI |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants check |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top OPEN on gate-level, power and drop, faults of the tool | runs 25 and 31 |

Runs are listed in `runs/index.rst`. The partition's figures come from `signoff run signoff/ctp_port.toml --record` at commit f8c881b (partition RTL and scripts of 0db5e3b), repeated with every check passing at 3e84782. The top's come from `signoff run signoff/cymbal_ctp.toml --record` at commit d5022b0, and the flat timing, drop and gate-level checks from `make checks check-ir-top check-gatesim-top` on the same build. The bench, coverage and mutant figures come from CI.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make` | both levels to GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make bench` | the twelve runs of the self-checking testbench |
| `make model` | the Murphi models of the lookup protocol (outside CI) |
| `make ci` | the test command: function checks with mutants, the partition through placement with the floorplan and flow checks, equivalence, early sign-off of both levels, and the project's own scripts |
| `make layouts` | both levels to routed layouts and GDS |
| `make signoff` | every level rebuilt to GDS, the sign-off command run on each, and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make checks` | scan shift, four-state reset and flat timing checks, the views against their layouts, LEF and GDS against the routed DEF, and the level reports |
| `make check-ir-top` | the top's static drop fed at the bumps, an estimate |
| `make check-gatesim-top` | the top's bench on its synthesized and routed netlists in the simulator |
| `make check-cells` | every netlist built so far against the cell list and the SLVT cap |

`make ci` is the test command, and `.ci/run` calls it.

## Documents

- `doc/plan.rst`: the design plan, with rates, clocks, latency budget, resets, test and power.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify the block from.
- `doc/floorplan.rst`: outlines, macros, pins, grids and scan, derived from the netlists.
- `doc/constraints.rst`: the constraints by mode and the partition's port budgets.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/protocol_models.rst`: the Murphi models and what they found.
- `runs/index.rst`: the run table and a record of each run that decided something.

## Closed and open

Closed: the specification and three reviews (the plan, five later cases, the top's floorplan), the Murphi models of the lookup protocol, the RTL of both levels, frozen at 8f3fa14, the reference model and the bench (twelve runs passing, 100% coverage), the cell list and its check, constraints by mode, both levels to GDS with the hand-off views, the partition's passing sign-off, the top's sign-off on timing, clocks, electrical rules, routing, the deck, LVS and equivalence, and the project's checks of scan shift, four-state reset, cells, the top's drop at the bumps and its gate-level bench.

Open, each in `signoff/pending`:

- The top's gate-level, power and drop checks fail in the sign-off command's Verilator model, which never recomputes eight nets of the response router's port decode. The same netlists pass every bench run in the project's simulator (`make check-gatesim-top`), and the project's drop estimate at the bumps is 1.46% on VDD and 1.50% on VSS against the top's 2%.
- Flat timing across both levels misses setup by 34.7 ps at SS on the `lkp_` output ports. It counts the top's port budgets from the mean clock arrival of all registers, the partitions' included, about 60 ps earlier than the top's own mean from which sign-off counts them; sign-off's timing of the same layout passes.

Also open: design-review findings DR-13 and DR-14 are fixed in the router and held by its assertions, but have no bench case of their own; DR-25 (the top's chains are 68% longer than a partition's) has no fix within the specified ports; two mutants survive whose changed behaviour the specification leaves free (the length check's early-error flag, and the reset of the top's configuration stage, which the 16-cycle minimum core reset refills anyway); the partition comes to 18,959 cells with sixteen slots, below the 25,000 estimate, and no function is added to reach it.
