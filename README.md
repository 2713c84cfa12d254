# Cymbal-CTP

Cymbal-CTP is an eight-port cut-through header parser with speculative lookup issue for a low-latency trading switch. It takes the 128-bit beats of eight 100GbE ports, extracts header fields through sixteen programmable extractor slots into one 192-bit lookup key per frame, sends the key to a forwarding engine over two valid/ready lookup channels, holds each frame in SRAM until its verdict returns, and releases the frames in arrival order with FCS, IPv4 checksum and length checks. It is built on ASAP7 under a yield-approved cell list at 1.042 GHz, as eight hardened partitions (`ctp_port`) under a top level (`cymbal_ctp`), with 24 SRAM macros.

The design is **not signed off**. The partition is routed and passes every layout, timing and deck check of the sign-off command; its gate-level runs, which failed on RTL assertions in runs 5 to 8, pass since those assertions wait for a real reset (commit 5ad4ec4). The top is placed and meets timing at placement, but its global routing is congested and it has no routed layout, GDS or sign-off yet.

![Routed partition](doc/images/ctp_port_routed.png)

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, partition | 960 ps at SS with OCV | setup +1.6 ps at SS, hold +6.7 ps at FF, sign-off on the routed partition; +42.3 ps at placement after the last RTL change | runs 8 (50c3465) and 16 (30bb98f) |
| Core clock, top | 960 ps at SS with OCV | setup +40.3 ps at placement, TNS 0; not routed | run 17, commit 3e07aeb |
| Cells per partition (estimate) | about 25,000 | 18,585 at synthesis, 22,010 routed, with `NUM_SLOTS` = 16, the most accepted | runs 3 and 8 |
| Cells at the top (estimate) | about 14,000 | 15,557 at synthesis, the eight partitions included | run 14 |
| SLVT share | under 28% at each level | 0% at both levels, routed partition included | `make check-cells` |
| Partition utilization | 56% at placement | 55.3% placed, 58.8% routed | runs 3 and 8 |
| Static IR drop | 1% partition, 2% top | partition 0.66% in sign-off; top not run | run 8 |
| Port rate, 64-byte frames | 100,000 Mbps on every port | 100,000 Mbps | bench `workload` |
| Lost frames | 0 | 0 | bench `workload` |
| Lookup latency | at most 8 cycles | 8 cycles | bench `workload` |
| Release latency | at most 10 cycles | 5 cycles | bench `workload` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and the control draw passing | mutants check in CI, commit 93dabc4 |
| Sign-off | SIGNOFF PASS at both levels | partition FAIL in run 8 on gatesim, since passing, and on a bench pending row that no longer failed; top not run | run 8, `runs/007-gate-level-assertions.rst` |

Runs are listed in `runs/index.rst`. The bench and mutant figures come from `signoff run signoff/cymbal_ctp.toml --only lock,design,bench,mutants` in a clean clone at commit 93dabc4.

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

Closed: the specification and its review, the Murphi models of the lookup protocol, the full RTL of both levels with `NUM_SLOTS` set from the first synthesis, the reference model and the bench (twelve runs passing), the cell list and its check, constraints by mode, synthesis and equivalence of both levels, placement of both levels within the timing target, and the partition's clock tree, routing, GDS and views. The scan shift and four-state reset checks pass on both levels.

Open:

- The top's global routing is congested (3,665 nets cross into the partition row through 2,129 tracks), so the band, strips and pin plan need a new floorplan.
- Four mutants survive (the egress FCS hold of port 5, a buffer tail on overflow in port 0, and the early-error flag of port 7, whose effect the specification leaves free); they need better tests.
- The routed partition and its sign-off (run 8) predate the configuration reset of commit 30bb98f and must be rebuilt; its setup margin there was 1.6 ps.
- Flat timing across the hierarchy has run only on placed netlists without parasitics, and misses hold by 10 to 12 ps on the partitions' scan inputs there.
- The partition comes to 18,585 cells with sixteen slots, below the 25,000 estimate; no function is added to reach it.
- The top, its sign-off, `make views` and the top's IR drop are not done.
