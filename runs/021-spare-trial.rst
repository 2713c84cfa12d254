Runs 62 to 73: one spare cluster in the routed partition of release 1.0
=======================================================================

Release 1.2 carries spare cells, so that later functional changes can be made in metal
alone. A cluster holds twenty cells: a TIELO and a TIEHI, two inverters, a buffer, NAND,
NOR, AND and OR gates of two and three inputs, AOI21, OAI21, AOI22, OAI22, XOR, XNOR and
one SDFHx1 flop, each named ``spare_NN_KIND_I``. Every input is tied to the cluster's own
tie cells, the outputs are open, and the flop is clocked from the tree with SE and SI low,
on no scan chain. Before the new layout was built, one cluster was put into the routed
partition of release 1.0 to find out whether the sign-off command and the project's checks
accept spares tied this way.

The trial stage (run 62)
------------------------

``make spare-trial`` runs ``flow/spare_trial.tcl`` on the released ``6_final`` database and
parasitics, which it reads from ``SPARE_TRIAL_BASE`` (by default ``build/ctp_port/flow``,
here a copy of the release build's partition), and writes ``7_spare_trial`` with its DEF,
netlist, SPEF and GDS under ``build/spare_trial/ctp_port/flow``. The stage takes the
fillers out and collects the free spans of every row. It then picks the point nearest the
middle of the logic east of the macros where two adjacent rows each have half of the
cluster's 8.64 um of cells free within one cluster width, with a margin for the flop.
``place_spare_cluster`` places the cluster there, its flop on the nearest leaf net of the
tree (a net driven by a clock buffer that feeds registers). Every released cell is locked
while the legalizer runs. The tie nets and the leaf are routed again incrementally, the
fillers go back, and the database is written as the ECO stage of release 1.1 writes its
own. The stage took 21 s with 4 threads.

::

   Spares: cluster at (29.460, 54.810), 8.640 um of cells, logic middle at (32.180, 62.640)
   Spares: flop clocked from clknet_leaf_5_u_keygen__0742_ (BUFx12f_ASAP7_75t_R, 34 registers), driver 6.2 um away
   Spares: 20 cells from x 27.270 to 33.426 um
   Routing: spares touched 3 nets: clknet_leaf_5_u_keygen__0742_, spare_00_tie_lo, spare_00_tie_hi
   Placement: check_placement passed
   Routing: 0 router violations left after the spares
   Macros: 3 placed legally
   Supplies: every supply pin is connected
   Timing: spare flop spare_00_SDFHx1_0 clocked at 259.3 ps
   Constraints: every endpoint is timed

These are the flow's stage checks (``check_placement``, the router's violation count,
``check_macros``, ``check_supplies`` and ``check_constraints``), run by the stage on the
database that it wrote. The estimate at global route read -0.5 ps of setup for the whole
partition, and extraction gave +4.8 ps, as released.

===================================  =======================  =======================
Figure                               Release 1.0, routing     Trial (run 62)
===================================  =======================  =======================
Cells placed                         23,027                   23,047
Registers on ``clk_core``            3,290                    3,291
Insertion at SS, mean and spread     260.2 ps, 14.2 ps        260.2 ps, 14.2 ps
Setup at SS, hold at FF (flow)       +4.8 ps, +7.3 ps         +4.8 ps, +7.3 ps
Router violations                    0                        0
===================================  =======================  =======================

Sign-off (runs 63 to 73)
------------------------

``signoff/ctp_port_spare_trial.toml`` is the partition's configuration with the trial's
DEF and GDS, and a frozen table against the released DEF with goals of no cell moved or
removed. Each group ran alone with ``-j 4`` and ``--only``, into its own folder under
``build/signoff/spare_trial_*``.

===  ===================================================  =============================================
Run  Checks                                               Verdict
===  ===================================================  =============================================
63   lock, design, bench                                  3 passed
64   size, equiv, rtl, structure, crossings               5 passed
65   frozen, goals, rebuilt, levels, faults, record       FAIL on frozen, goals and record
66   frozen, with the spares named in ``except``          1 passed
67   placement, macros, grid, routing, antenna, frozen,   6 passed, antenna not applicable
     goals
68   power, ir                                            2 passed
69   corners, parasitics, slack, clocks, electrical,      8 passed
     sdc, constrained, exceptions
70   drc, lvs                                             2 passed
71   gatesim                                              1 passed
72   placement, record                                    FAIL on record
73   ``--early`` on the trial's DEF                       5 passed
===  ===================================================  =============================================

Only one check rejected the spares. The frozen clock tree counts every new sink as a
change, so the spare flop failed it (run 65):

::

   FAIL  frozen       4 of 5 items passed, 70 s
           fail clock_tree: 1 changes: spare_00_SDFHx1_0 (added)

The configuration's own remedy is a name under ``frozen.except`` with a written reason, and
with ``except = ["spare_*"]`` frozen passed every item (runs 66 and 67), with 20 cells
added, none moved, removed or resized, and 4 nets routed again. Hanging the flop on another
leaf or on the root was not tried, because the check counts the tree's sinks wherever they
hang, and an unclocked flop is not what the spares are for. Run 65 also failed goals and
record, only because their figures come from checks outside the group (``this run measured
no figure die_area_um2``). Goals passed in run 67. Record needs a row of its own in
``runs/signoff.csv`` (``runs/signoff.csv has no row for ctp_port_spare_trial``), and a
trial is not recorded. Compared by hand, the trial's figures lie within 0.07% of release
1.0's recorded rows.

Every other check took the spares without an entry of any kind. Structure found no constant
output, unread input or undriven net among them, equiv and rtl proved the netlist with the
spare flop in it, and routing, DRC and LVS found nothing (the deck's sample of 36 of 78
windows covered the cluster's rows). The spares do not switch, so power and the drop are
those of the release.

=====================  =====================  =====================
Figure                 Release 1.0 (run 37)   Trial (runs 67 to 69)
=====================  =====================  =====================
Setup at SS            +4.0 ps                +4.0 ps
Hold at FF             +5.0 ps                +5.0 ps
Timed endpoints        14,536                 14,536
Power                  25.421 mW              25.421 mW
Drop, VDD and VSS      0.66%, 0.57%           0.66%, 0.57%
Cell area              3,257.6 um2            3,259.9 um2
Wire length            153,575 um             153,586 um
=====================  =====================  =====================

The project's checks
--------------------

Two of the project's own checks rejected the spare flop, because they counted every scan
flop as a chain member:

::

   check_floorplan: FAIL every scan flop on a chain: 3290 of 3291
   scan_shift: FAIL ctp_port 7_spare_trial.v, 1 problems, first: ctp_port has 3291 scan flops but its chains hold 3290

Both now read ``spare_prefix`` from the level's settings and leave spare flops out of the
chain counts, and the floorplan check holds each spare flop to no chain with SE and SI on a
TIELO cell. Afterwards both passed on the trial and on release 1.0, a copy of the trial with
the spare flop's SE on ``scan_en`` failed the new rule, and the floorplan faults and the
broken chain of ``check-floorplan-faults`` and ``test-scan-shift`` were still caught. The
floorplan check's utilization rule fails on any routed DEF, the released one included,
because it is meant for ``3_gpl``.

::

   check_floorplan: PASS every scan flop on a chain: 3290 of 3290
   check_floorplan: PASS spare flops off the chains: 1 of 1 on no chain, with SE and SI tied low
   scan_shift: PASS ctp_port 7_spare_trial.v, every chain shifts its pattern

The rules that the tree holds now are the spare section of the floorplan check, written
with the spare stage, which leaves spare flops out of the chain counts in the same way and
fails a spare flop whose scan pins leave its tie cells (``check-floorplan-faults``).

The four-state reset check passed on the trial's netlist, and the cell-list check passed on
its netlist and DEF (23,047 cells, all listed, SLVT 0%).

CI's equivalence job (``make equiv-flow`` with the trial's netlist, 4 threads) passed with
the spares read as logic, the reference holding 3,367 registers and the trial 3,368. The
job's list of ignored cells matches library cell names only, so a ``spare_*`` pattern there
dropped nothing. The job now leaves spare instances whose outputs drive no net out of its
copy of the netlist by name (``SPARE_PREFIX`` in ``tools/``), and passed again with 18
spares left out and 3,367 registers on each side. A copy with one XOR2 made an XNOR2 still
failed, with no answer rather than a difference.

The new layout
--------------

Spares tied as ``place_spare_cluster`` ties them pass every check of the sign-off command,
so the new layout needs no allowance for them in its own configuration. Its floorplan and
scan shift checks must leave the spare flops out of the chains as above, and CI's
equivalence must leave the unused spares out by name. A later metal-only ECO that is signed
off against the 1.2 layout starts with the spares in place, so only a flop newly added to
the tree would need ``frozen.except``.

Not run
-------

Coverage and mutants were not run, because they judge the RTL and its bench, which hold no
spares. No whole run without ``--only`` was made, so the trial has no sign-off verdict of
its own, and nothing was recorded. The top was not built on the trial's partition, so flat
timing, the views and the LEF and GDS checks were not run. Every figure through the macros
rests on their typical-only views and is an estimate, as in release 1.0.
