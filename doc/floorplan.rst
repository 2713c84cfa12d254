Floorplan
=========

Cymbal-CTP is laid out as eight hardened ``ctp_port`` partitions standing in one row on the
south edge of the ``cymbal_ctp`` die, with a band of top-level logic along the north edge and
a strip at each end of the row. Frame data enters every partition from the MAC pins on its
south edge, flows north through the parser, the holding buffer and the tracker, and leaves
at its north edge, where the band carries the lookup lanes east and the frame streams north
to their pins. The plan's Floorplan section gives the intent, and this document gives the
sizes that the flow derives from the netlists, the rules the floorplan check holds them to,
and the results of the last run.

.. image:: images/ctp_port_placed.png
   :alt: Placed port partition

.. image:: images/cymbal_ctp_placed.png
   :alt: Placed top level

Running the flow
----------------

Each stage is one Tcl script in ``flow/`` and saves its database under
``build/LEVEL/flow`` as ``.odb`` and ``.def``. The level's own settings are in
``flow/LEVEL/settings.tcl``, grouped by stage, and its floorplan and grid in
``flow/LEVEL/floorplan.tcl`` and ``flow/LEVEL/grid.tcl``. The place-and-route tool is
reached through the variables of ``tools/``, and its scripts use OpenROAD's commands only.

==============================  ===========================================================
Target                          Result
==============================  ===========================================================
``floorplan-LEVEL``             ``1_floorplan``: die, rows, macros, keep-outs, pins, taps
``pdn-LEVEL``                   ``2_pdn``: power grid
``gpl-LEVEL``                   ``3_gpl``: scan flops, first global placement, chains, scan_en tree
``place-LEVEL``                 ``4_place``: timing-driven placement, repairs, legal placement
``abstract-ctp_port``           the partition's LEF and its slow, typical and fast timing views
``check-floorplan-LEVEL``       the floorplan check on ``3_gpl`` (``FLOORPLAN_CHECK_STAGE=4_place`` for the placed design)
``check-floorplan-faults``      the same check on a partition with known faults, which it must report
``check-flow-faults``           the stage checks on four faulty inputs, each of which must stop them
``image-LEVEL``                 ``doc/images/LEVEL_placed.png`` from ``4_place``
==============================  ===========================================================

A stage reruns only when the content of one of its inputs changes: its script, the
level's settings and floorplan or grid script, the constraints, the dont-use list, the tool
version, and the previous stage's database (the netlist for the floorplan). The top's
floorplan also depends on the partition abstract, so a change in the partition reaches the
top. Set ``TOOL_THREADS`` to 4 or 8.

Every stage up to ``3_gpl`` reads the layout-mode constraints, which leave ``scan_en`` free.
Placement repairs setup against the functional constraints instead, because holding
``scan_en`` at 0 makes some paths slower than the layout mode shows (an adder path of
``ctp_ipv4_csum`` read 146 ps slower), and sign-off judges setup in that mode.

The stages stop with an error when a constraint query matches nothing (a ``get_*`` without
``-quiet`` that returns no object), when an endpoint has no constraint or a register no
clock, when a macro is unplaced, outside the core, off the manufacturing grid or on another
one, and when any supply pin is left unconnected.

Partition
---------

Outline
~~~~~~~

You get the partition core from the synthesized netlist, in the floorplan stage itself.
Every flop is counted as the scan flop that replaces it, the cells grow by a fixed share
for the taps, the ``scan_en`` tree and the buffers of placement repairs, and the macros
are added whole. The sum over the planned utilization of 56% is the core area, and the
core keeps the plan's 7:3 shape.

.. math::

   A_{core} = \frac{1.05\,A_{cells} + A_{macros}}{0.56}, \qquad
   W = \sqrt{3 A_{core} / 7}, \qquad H = 7 W / 3

The width is rounded up to 0.432 um (eight sites and three tracks of M3 and M5 at
0.144 um), so that the partitions land on the top's track grid, and the height is rounded
up to whole rows of 0.27 um. The die adds 0.432 um at each side and 0.54 um at the top and
bottom, which keeps the M1 and M2 rails off the die edge, so the partition has supply pins
on M6 only. The 5% growth was measured on the first runs, from the scan netlist to placement.

=====================================================  ================
Quantity                                               Last run
=====================================================  ================
Synthesized cells (3,021 flops)                         2,285 um2
Cells with scan flops, ``A_cells``                      2,536 um2
Macros, 2 x 8.36 x 33.6 + 6.08 x 16.8 um               663.9 um2
Core area at 56%                                       5,941 um2
Core, rounded                                          50.544 x 117.990 um (5,964 um2)
Die                                                    51.408 x 119.070 um
=====================================================  ================

The plan's first size of 60 x 140 um came from an estimate of 4,000 um2 of cells. The
synthesized partition has about 2,500 um2 with its scan flops, so the core is smaller, and
the outline follows the netlist until the RTL is frozen.

Macros and keep-outs
~~~~~~~~~~~~~~~~~~~~

The macros are found by their master names. The two ``fakeregfile_128x64`` beat buffers
stand one above the other against the west core edge, 0.48 um apart and centred in height.
Their pins are on the west side of the cell, so they are mirrored (``MY``) to face the
logic. The ``fakeregfile_32x46`` verdict store stands right above them at the west edge,
two keep-outs (4.032 um) higher, which puts it in the north third beside the tracker and
the egress. It is also mirrored.

Every macro has a keep-out of 2 um, recorded as its halo, and the rows are cut round it
when the taps go in. A soft placement blockage 2 um wide lies in front of each macro's pin
edge, beyond the keep-out, so that global placement leaves room there for the pin wires and
the hold buffers that the macros need.

Taps are placed every 25 um in each row, and each row end gets one, so every cell is within
the kit's 30 um of a tap. The rows beside the macros are about 40 um long, so each holds taps.

Pins
~~~~

Pins are placed by ``place_pins`` within the edge that each group is given, two tracks
apart. The partition routes on M2 to M6 (clock M4 to M6), so its pins stay on layers that
the top reaches from outside.

=============  ======================================================  =============
Edge           Ports                                                   Layers
=============  ======================================================  =============
south          ``mac_*``, ``scan_*``                                   M3, M5
north          all others, ``clk_core`` fixed at the middle             M3, M5
=============  ======================================================  =============

Power grid
~~~~~~~~~~

=========  ===========  ===========  ======================================================
Layer      Width        Pitch        Role
=========  ===========  ===========  ======================================================
M1, M2     0.018 um     row          rails along the rows
M5         0.12 um      2.7 um       straps, joined to the rails by via stacks
M6         0.288 um     5.4 um       straps, which are the partition's supply pins
M5         0.12 um      2.4 um       straps over each macro, joined to its M4 supply bars
=========  ===========  ===========  ======================================================

The partition's share of the IR-drop budget is 1% of the rail. Placement estimates the
static drop with the grid fed at every M6 pin, as sign-off feeds it, at the slow corner's
0.63 V and with the libraries' power. The M5 pitch was halved from 5.4 um to 2.7 um after
that estimate showed 1.3% in the densest CRC logic, where a cell at the end of a rail sat
5 um from a strap. The macros' own Liberty power is about five times the figure that the
sign-off configuration gives them, so the drop read at their pins is pessimistic.

Scan
~~~~

After the grid is built, every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same
drive and threshold, with its ``SE`` pin on ``scan_en``. ``SDFH`` has only ``QN``, so the
chain data is inverted at every flop. A first global placement then gives the flops their
places, and they are split by location into two chains of equal length, each ordered as a
U from its ``scan_in`` pin, out along one half of its area and back along the other.
Falling-edge flops would go first in a chain. ``scan_out`` is moved from its tie cell onto
the last flop. ``scan_en`` is then buffered as a tree, each buffer placed at the middle of
the 24 pins or fewer that it drives.

Top level
---------

Outline
~~~~~~~

The top takes the partition's size from its abstract. The row starts after the core
margin, the west strip and one gap, rounded up to 0.144 um, and the partitions follow
4.032 um apart, which is 28 tracks of 0.144 um and the nearest such gap to the planned 4 um.
The east strip and the margin close the row. In height, the band sits one gap above the
partitions, and it is 28 um for the plan's 730 horizontal signals at its centre.

=====================================  ==============================================
Quantity                               Last run
=====================================  ==============================================
Row start                              0.432 + 25 + 4.032, rounded up: 29.520 um
Row                                    8 x 51.408 + 7 x 4.032 = 439.488 um
Die width                              row end + 4.032 + 15 + 0.432, rounded up: 488.592 um
Die height                             119.070 + 4.032 + 28, in rows, + 0.54: 151.740 um
Die                                    488.592 x 151.740 um, 3.2 to 1
=====================================  ==============================================

Placement
~~~~~~~~~

The partitions are ``R0`` and have a keep-out of one gap on every side but the south one,
so no rows lie between them or between the row and the band. ``ctp_ahb_bridge``,
``ctp_regs`` and ``ctp_counters`` are fenced into the west strip, and ``ctp_channel_out``,
``ctp_cancel_merge`` and ``ctp_response_router`` into the east strip. The band, which no
fence covers, takes the arbiter, the request lanes, the reset logic and the buffers. The
fences are lifted after timing-driven global placement. Repairs would otherwise keep the
buffers of a net that leaves a strip inside that strip, far from their loads (the response
broadcast to port 0 read -393 ps that way).

Pins
~~~~

A top-level port that feeds exactly one partition pin on the south edge is placed right
below that pin, on its layer and with its size, so the ``mac_`` buses and the partition
scan chains enter their partitions straight from the die edge. The others go to their
edges by prefix, on M5 and M7 on the north and south edges and on M4 and M6 on the east and
west edges.

============  =============================================================================
Edge          Ports
============  =============================================================================
south         ``mac_*`` and ``scan_in``/``scan_out`` of chains 0 to 15 (aligned), ``scan_en``, chains 16 to 18
north         ``tx_*``, ``rst_core_n``, and ``clk_core`` fixed at the middle
east          ``lkp_*``
west          ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``
============  =============================================================================

Power grid
~~~~~~~~~~

The band and strips have the partition's rails and M5 and M6 straps. M8 and M9 straps of
1.6 um at a 20 um pitch cover the whole die and carry the supply pins on M9. The M9 straps
are joined by via stacks to the top's own M6 straps and to the M6 supply pins of every
partition that they cross. M8 and M9 carry power only, and the top routes signals on M2 to M7.
Note that M8 straps lie over M6 straps of the other net, where no stack can pass, so a denser
M8 mesh cuts M6 off from M9 (at a 10 um pitch the estimated drop rose from 2.0% to 6.5%).

Scan
~~~~

The top's own flops are swapped as in the partition. Chains 16 and 17 share the
``clk_core`` flops by location, and chain 18 takes the ``clk_fabric`` flops of the bridge,
so no chain mixes clocks. The ``scan_en`` tree also drives the partitions' ``scan_en`` pins.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed DEF with the level's settings and fails on
any of the rules below. It prints one line for each rule and a verdict.

=====================================  ==========================================================
Rule                                   Bound
=====================================  ==========================================================
Utilization of the partition core      56% +- 3 points, cells, taps and macros over the core
Macros and partitions                  planned count, orientation, keep-out on every side off the die edge
Partition macros                       on the west core edge, pins facing the core, buffers centred within 0.5 um, verdict store in the north third
Partition blockages                    one in front of each macro
Top row                                port 0 at the west, gaps of 4 um to 4.25 um (limit 10 um), on the south edge
Band and strips                        at least 28, 25 and 15 um
Pins                                   every port on its edge, ``clk_core`` within 1 um of the middle, top ``mac_`` pins within 0.05 um of their partition pins
Routing layers                         signal setting and pins up to M6 (partition) or M7 (top), supply pins on M6 or M9
Scan                                   no flop without scan, the planned chains traced from ``scan_in`` to ``scan_out``, each on its one clock, every scan flop on one chain, lengths within 5% of the longest
Scan enable                            port fanout of 32 at most, every ``SE`` pin joined
=====================================  ==========================================================

``make check-floorplan-faults`` unmirrors a beat buffer, moves ``mac_valid`` to the north
edge and breaks chain 0 after its first flop, and passes only if the check reports each of
these faults.

Results
-------

Both levels were placed with flow commit ``a2e257e`` and the RTL as it then stood, at the
slow corner (SS) in the functional mode, with ideal clocks and estimated wires. The drops are
those of the cells, with the grid fed at all of its pins. The macros have a typical view
only, so every figure that depends on them is an estimate.

=========================  ======================  ======================
Figure                     ``ctp_port``            ``cymbal_ctp``
=========================  ======================  ======================
Die                        51.408 x 119.070 um     488.592 x 151.740 um
Utilization at ``3_gpl``   54.5%                   18.8% of the band and strips
Utilization at placement   55.8%                   23.5% of the band and strips
Placed WNS                 +40.7 ps                -318.2 ps
Placed TNS                 0 ps                    -65,461 ps
Static drop, VDD and VSS   0.51% and 0.52%         2.06% and 1.50%
Scan chains                1,510 and 1,511          2,478, 2,478 and 70
Floorplan check            32 rules pass           40 rules pass
=========================  ======================  ======================

The partition meets 960 ps with 40.7 ps to spare. At the top, 989 of the 1,019 failing
endpoints are inside ``ctp_counters`` and 30 inside ``ctp_cancel_merge``. Their paths run
through about 20 levels of logic within one strip, not along the band, so they are left to
the RTL. Their slack moved between -143 and -318 ps from one netlist of the day to the next. The top's estimated drop is at its 2% share, at the east ends of the rows in the
east strip, 17 um from the nearest M9 strap of their net.

Not done yet
------------

- Clock tree, routing, and the drop with the workload's power and the chip's bumps.
- The top's ``mac_`` pins lie on the partition pins, inside the abstract's obstruction of
  M1 to M6. How the router and sign-off read these pins is untried.
- The layout-mode constraints time ``scan_en`` at the core clock with a 480 ps input
  delay at the top, which its tree across the die cannot meet (-67 ps in that mode). The
  functional mode, which placement repairs, holds ``scan_en`` at 0.
- Nothing keeps signal wires out of the gaps between partitions yet.
