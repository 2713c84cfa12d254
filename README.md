# Cymbal-CTP

Cymbal-CTP is an eight-port cut-through header parser with speculative lookup issue for a low-latency trading switch. It takes the 128-bit beats of eight 100GbE ports, extracts header fields through sixteen programmable extractor slots into one 192-bit lookup key per frame, sends the key to a forwarding engine over two valid/ready lookup channels, holds each frame in SRAM until its verdict returns, and releases the frames in arrival order with FCS, IPv4 checksum and length checks. It is built on ASAP7 under a yield-approved cell list at 1.042 GHz, as eight hardened partitions (`ctp_port`) under a top level (`cymbal_ctp`), with 24 SRAM macros.

![Placed top level](doc/images/cymbal_ctp_placed.png)

The design is **not signed off**. Both levels are synthesized and placed; clock trees, routing, GDS and the sign-off command's layout checks have not been run yet.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 960 ps at SS with OCV | partition +34.2 ps, top -121.2 ps at placement | runs 3 and 4 |
| Cells per partition (estimate) | about 25,000 | 18,585 at synthesis with `NUM_SLOTS` = 16, the most accepted | run 3 |
| Cells at the top (estimate) | about 14,000 | 14,302 at synthesis, the eight partitions included | run 4 |
| SLVT share | under 28% at each level | 0% at both levels at synthesis | runs 3 and 4 |
| Partition utilization | 56% at placement | 55.3% | run 3 |
| Static IR drop | 1% partition, 2% top | 0.52% and 3.19% estimated at placement (not sign-off) | runs 3 and 4 |
| Port rate, 64-byte frames | 100,000 Mbps on every port | 100,000 Mbps | bench `workload` |
| Lost frames | 0 | 0 | bench `workload` |
| Lookup latency | at most 8 cycles | 8 cycles | bench `workload` |
| Release latency | at most 10 cycles | 5 cycles | bench `workload` |
| Sign-off | SIGNOFF PASS at both levels | not run past placement | |

The figures come from commit c163cf7 (runs 3 and 4 in `runs/`) and, for the bench, from `signoff run signoff/cymbal_ctp.toml --only lock,design,bench` at commit 47fdf6f.

## Using the repository

You need the tools of `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator, Python 3, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make` | both levels synthesized and placed, and the partition's LEF and timing views |
| `make bench` | the twelve runs of the self-checking testbench |
| `make model` | the Murphi models of the lookup protocol (outside CI) |
| `make ci` | the test command: function checks, the partition through global placement with the floorplan and flow checks, equivalence, early sign-off of both levels, and the cell-list scripts |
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

Closed: the specification, the full RTL of both levels, the reference model and the bench (twelve runs passing), the cell list and its check, constraints by mode, synthesis with `NUM_SLOTS` chosen, equivalence of the synthesized and placed netlists, and placement of both levels on a designed floorplan.

Open:

- The top misses timing at placement by 121 ps in the cancel merge and the response router.
- The partition comes to 18,585 cells with sixteen slots, below the 25,000 estimate; no function is added to reach it.
- The top's estimated IR drop at placement is over its 2% share.
- Clock trees, routing, GDS, hand-off views and sign-off are not done.
