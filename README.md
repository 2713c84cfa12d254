# Cymbal-CTP

Cymbal-CTP is an eight-port cut-through header parser with speculative lookup issue for a low-latency trading switch. It takes the 128-bit beats of eight 100GbE ports, extracts header fields through sixteen programmable extractor slots into one 192-bit lookup key per frame, sends the key to a forwarding engine over two valid/ready lookup channels, holds each frame in SRAM until its verdict returns, and releases the frames in arrival order with FCS, IPv4 checksum and length checks. It is built on ASAP7 under a yield-approved cell list at 1.042 GHz, as eight hardened partitions (`ctp_port`) under a top level (`cymbal_ctp`), with 24 SRAM macros.

The design is **not signed off** yet. The partition passes every check of the sign-off command (SIGNOFF PASS, run 25). The top is routed with no router violations and meets timing in the flow's own report; its first whole sign-off run is open.

![Routed partition](doc/images/ctp_port_routed.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 960 ps at SS with OCV | setup +7.4 ps at SS, hold +9.4 ps at FF, sign-off | run 25 |
| Core clock, top | 960 ps at SS with OCV | setup +17.2 ps, hold +12.9 ps in the flow's routed report; flat across both levels with their parasitics, setup -8.7 ps at SS on `scan_out[17]` in the functional mode, hold +9.5 ps at FF | run 24, `make checks` |
| Cells per partition (estimate) | about 25,000 | 18,959 at synthesis, 22,807 placed, with `NUM_SLOTS` = 16, the most accepted | run 25 |
| Cells at the top (estimate) | about 14,000 | 15,470 at synthesis | run 24 |
| SLVT share | under 28% at each level | 0% at both levels, routed netlists included | `make check-cells` |
| Partition utilization | 56% at placement | 55.7% placed, 59.7% routed | runs 24 and 25 |
| Outline | about 3 to 1, set at RTL freeze | 469.440 x 172.260 um, 2.73 to 1, partitions 54.000 x 125.280 um | run 24 |
| Static IR drop | 1% partition, 2% top | partition 0.66% in sign-off; top open | run 25 |
| Port rate, 64-byte frames | 100,000 Mbps on every port | 100,000 Mbps | bench `workload` |
| Lost frames | 0 | 0 | bench `workload` |
| Lookup latency | at most 8 cycles | 8 cycles | bench `workload` |
| Release latency | at most 10 cycles | 5 cycles | bench `workload` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and the control draw passing | sign-off mutants check, commit afa7ff0 |
| Sign-off | SIGNOFF PASS at both levels | partition PASS; top open | run 25 |

Runs are listed in `runs/index.rst`. The partition's figures come from `signoff run signoff/ctp_port.toml --record` at commit f8c881b, whose partition RTL and scripts are those of 0db5e3b. The top's come from the flow's reports at 0db5e3b and `make checks` at 3e84782.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make` | both levels synthesized and placed, and the partition's LEF and timing views |
| `make bench` | the twelve runs of the self-checking testbench |
| `make model` | the Murphi models of the lookup protocol (outside CI) |
| `make ci` | the test command: function checks with mutants, the partition through placement with the floorplan and flow checks, equivalence, early sign-off of both levels, and the project's own scripts |
| `make layouts` | both levels to routed layouts and GDS |
| `make signoff` | every level rebuilt to GDS, with the sign-off command run on each |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/handoff` |
| `make checks` | scan shift, four-state reset and flat timing checks, and the level reports |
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

Closed: the specification and two reviews of the plan, the Murphi models of the lookup protocol, the RTL of both levels with `NUM_SLOTS` set from the first synthesis, the reference model and the bench (twelve runs passing), the cell list and its check, constraints by mode, synthesis and equivalence of both levels, the partition to GDS and its passing sign-off, the top to GDS with a floorplan that routes (every top-level cell in a band above the partitions), the scan shift, four-state reset and flat timing checks on the routed levels.

Open:

- The top's whole sign-off run, with its drop at the bumps.
- Flat timing misses setup by 8.7 ps at SS on the functional path from the last flop of chain 17 to `scan_out[17]`, which the flow's own report does not show.
- RTL freeze is not yet declared.
- The partition comes to 18,959 cells with sixteen slots, below the 25,000 estimate; no function is added to reach it.
- Two mutants survive whose changed behaviour the specification leaves free: the length check's early-error flag, and the reset of the top's configuration stage, which a core reset of the specified 16 cycles or more refills anyway.
