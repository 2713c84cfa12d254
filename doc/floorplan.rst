Floorplan
=========

Cymbal-CTP is laid out as eight hardened ``ctp_port`` partitions standing in one row near
the south edge of the ``cymbal_ctp`` die, with a band of top-level logic above them along
the north edge. Frame data enters every partition from the MAC pins on its south edge,
flows north through the parser, the holding buffer and the tracker, and leaves at its north
edge, where the band carries the lookup lanes east and the frame streams north to their
pins. The plan's Floorplan section gives the intent, and this document gives the sizes that
the flow derives from the netlists, the rules the floorplan check holds them to, and the
results of the last run.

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
``spares-LEVEL``                ``2_spares``: spare cell clusters, placed and fixed
``gpl-LEVEL``                   ``3_gpl``: scan flops, first global placement, chains, scan_en tree
``place-LEVEL``                 ``4_place``: timing-driven placement, repairs, legal placement
``abstract-ctp_port``           the partition's LEF and its slow, typical and fast timing views
``check-floorplan-LEVEL``       the floorplan check, on the partition's ``3_gpl`` and on the top's ``4_place``
``check-floorplan-faults``      the same check on a partition with known faults, which it must report
``check-spares-LEVEL``          the check's spare rules alone, on the routed layout
``check-flow-faults``           the stage checks on four faulty inputs, each of which must stop them
``route-LEVEL``, ``gds-LEVEL``  ``5_cts`` and ``6_final``: clock tree, routing and GDS
``eco-cymbal_ctp``              ``7_eco``: the top's ECO on its routed layout
``image-LEVEL``                 ``doc/images/LEVEL_placed.png`` from ``4_place``
``image-routed-LEVEL``          ``doc/images/LEVEL_routed.png`` from ``6_final`` (``7_eco`` at the top)
``image-spares-LEVEL``          ``doc/images/LEVEL_spares.png`` from ``4_place``, the spare clusters framed
==============================  ===========================================================

A stage reruns only when the content of one of its inputs changes: its script, the
level's settings and floorplan or grid script, the constraints, the dont-use list, the tool
version, and the previous stage's database (the netlist for the floorplan). The top's
floorplan also depends on the partition abstract, so a change in the partition reaches the
top. Set ``TOOL_THREADS`` to 4 or 8.

Every stage up to ``3_gpl`` reads the layout-mode constraints, which leave ``scan_en`` free.
Placement repairs setup against the functional constraints instead, because holding
``scan_en`` at 0 makes some paths slower than the layout mode shows (an adder path of
``ctp_ipv4_csum`` read 146 ps slower), and sign-off judges setup in that mode. No stage
therefore repairs the paths from ``scan_en``. The timing views are written from the
layout-mode constraints, so that they carry the checks of the level's ``scan_en`` pin.

The stages stop with an error when a constraint query matches nothing (a ``get_*`` without
``-quiet`` that returns no object), when an endpoint has no constraint or a register no
clock, when a macro is unplaced, outside the core, off the manufacturing grid or on another
one, and when any supply pin is left unconnected.

Partition
---------

Outline
~~~~~~~

The partition core is fixed at 53.136 x 124.200 um in ``flow/ctp_port/settings.tcl``. It
was derived at RTL freeze from the synthesized netlist, and the floorplan stage now only
reports the utilization that the netlist gives in it. Every flop is counted as the scan flop
that replaces it, the cells grow by a fixed share for the taps, the ``scan_en`` tree and the
buffers of placement repairs, and the macros are added whole. The sum over the planned
utilization of 56% is the core area, and the core keeps the plan's 7:3 shape.

.. math::

   A_{core} = \frac{1.05\,A_{cells} + A_{macros}}{0.56}, \qquad
   W = \sqrt{3 A_{core} / 7}, \qquad H = 7 W / 3

The width was rounded up to 0.432 um (eight sites and three tracks of M3 and M5 at
0.144 um), so that the partitions land on the top's track grid, and the height up to whole
rows of 0.27 um. The die adds 0.432 um at each side and 0.54 um at the top and bottom, which
keeps the M1 and M2 rails off the die edge, so the partition has supply pins on M6 only. The
5% growth was measured on the first runs, from the scan netlist to placement. The release
netlist sat 0.3 um2 of cells below the next width step, which would have given 54.432 x
126.090 um and put both dies over their locked area goals, so the outline is no longer
recomputed from the netlist.

=====================================================  ================
Quantity                                               RTL freeze
=====================================================  ================
Cells with scan flops (3,290 flops), ``A_cells``        2,881 um2
Macros, 2 x 8.36 x 33.6 + 6.08 x 16.8 um               663.9 um2
Core area at 56%                                       6,588 um2
Core, rounded                                          53.136 x 124.200 um (6,599 um2)
Die                                                    54.000 x 125.280 um
=====================================================  ================

The plan's first size of 60 x 140 um came from an estimate of 4,000 um2 of cells. The
synthesized partition has about 2,900 um2 with its scan flops, so the core is smaller. The
outline above is the one frozen with the RTL.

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
the top reaches from outside. ``scan_en`` is on the north edge, because it reaches all
eight partitions from the band, and the top can reach a south pin only from a die pin
right below it.

=============  ======================================================  =============
Edge           Ports                                                   Layers
=============  ======================================================  =============
south          ``mac_*``, ``scan_in``, ``scan_out``                    M3, M5
north          all others, ``scan_en`` and ``clk_core`` (fixed at the   M3, M5
               middle) included
=============  ======================================================  =============

Power grid
~~~~~~~~~~

=========  ===========  ===========  ======================================================
Layer      Width        Pitch        Role
=========  ===========  ===========  ======================================================
M1, M2     0.018 um     row          rails along the rows
M5         0.12 um      2.7 um       straps, joined to the rails by via stacks
M6         0.288 um     5.4 um       straps, which are the partition's supply pins
M5         0.12 um      1.2 um       straps over each macro, joined to its M4 supply bars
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

The top takes the partition's size from its abstract. The partitions stand in one row,
4.032 um apart (28 tracks of 0.144 um, the nearest such gap to the planned 4 um), with one
gap between the row and each core edge. Every top-level cell sits in the band above the
row, except the buffers of the MAC pins, which sit in a strip of five rows under it. A
row of keep-out separates the strip from the partitions, because the rail on a row's top
edge would touch the partition's own metal, and the strip starts 0.54 um above the die
edge, which keeps its M5 straps clear of the MAC pins.

The band is 40 um high. The plan's 28 um counted about 730 horizontal signals at the band's
centre, and the first routed top needed more, because the side strips of the plan held four
fifths of the top's cells and all of their nets to the partitions had to cross the band
(3,665 nets against 2,129 tracks, run 7). With every cell in the band, its busiest cut
carries about 720 through signals (the two lanes, the response buses, the configuration,
the cancels and the counter reads), about half of the 1,367 tracks that M4, M6 and a third
of M2 give over the band and the gap below it at the router's derating. The rest is the
wiring of the band's own cells, and a 40 um band routes with no overflow (run 24).

=====================================  ==============================================
Quantity                               Last run
=====================================  ==============================================
Row start                              0.432 + 4.032, rounded up to 0.144: 4.608 um
Row                                    8 x 54.000 + 7 x 4.032 = 460.224 um
Die width                              row end + 4.032 + one site + 0.432, rounded up: 469.440 um
Partition bottom                       0.54 + 5 x 0.27 + 0.27 = 2.160 um
Die height                             2.160 + 125.280 + 4.032 + 40, in rows, + 0.54: 172.260 um
Die                                    469.440 x 172.260 um, 2.73 to 1
=====================================  ==============================================

The sum 4.464 um is already a multiple of 0.144 um, but the script's rounding takes it one
step up through floating-point error, so both ends of the row keep 4.176 um and the die is
0.144 um wider than needed. This is the outline frozen with the RTL. The outline is about
three times as wide as tall, as the specification asks. A taller
ratio would need a lower band, which the routing above does not allow, or strips at the
ends of the row, which brought the congestion of run 7.

Placement
~~~~~~~~~

The partitions are ``R0`` and have a keep-out of one gap on their west, east and north
sides, and of one row on the south side. No rows lie between them, beside them or between
the row and the band. Nothing is fenced: the timing-driven placement puts the arbiter, the
lanes and the counters along the band near the partitions that they serve, and the channel
registers and response router near the east pins.

Pins
~~~~

A top-level port that meets exactly one partition pin on that pin's south or north edge
gets a pin of the same width and layer straight across the die edge from it, drawn
directly, because the pin placer moves pins off the partition's blockage. These are the
``mac_*`` buses and the partition chains' ``scan_out`` on the south edge, and the ``tx_*``
buses on the north edge. Each gets a ``BUFx4f_ASAP7_75t_R`` between port and partition, since
sign-off wants a buffer at every port and counts the partition pin as logic. Those nets
and buffers are kept from repairs. M3 pins are made 0.2 um deep, so that the router
reaches them on their own layer.

The ``scan_in`` ports of chains 0 to 15 go to the north edge, each above its partition,
because each chain starts with a segment of the band's flops (see Scan). The other ports
go to their edges by prefix, on M5 and M7 on the north and south edges and on M4 and M6 on
the east and west edges, where they stay beside the band.

============  =============================================================================
Edge          Ports
============  =============================================================================
south         ``mac_*`` and ``scan_out`` of chains 0 to 15 (aligned)
north         ``tx_*`` (aligned), ``scan_in`` of chains 0 to 15 above their partitions, ``rst_core_n``, and ``clk_core`` fixed at the middle
east          ``lkp_*``, beside the band
west          ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``, ``scan_en``, chains 16 to 18, beside the band
============  =============================================================================

Power grid
~~~~~~~~~~

The band and the strip have the partition's rails and M5 straps. The M6 straps come in
pairs 0.3 um apart at a 5.4 um pitch, so that the first pair lies in the strip, which has
no other way up. Straps on M7 (0.544 um every 10 um), M8 (1 um every 5 um) and M9 (4 um every 20 um) cover
the whole die, and the supply pins are on M9. The dense M8 mesh gives the band's M7 straps
many ways up; with M7 and M8 at 20 um, the drop at the bumps was 3.4% and 4.6%. Each layer is joined to the next one at the crossings,
M6 to M7 with cuts 78 nm apart, which the deck's V6 spacing needs, and M7 reaches the top's
own M6 straps and the M6 supply pins of every partition that it crosses. M8 and M9 carry
power only, and the top routes signals on M2 to M7. The M7 straps stay under the deck's
0.64 um maximum width. Note that M8 straps lie over M6 straps of the other net, so a denser
M8 mesh cuts M6 off (at a 10 um pitch the estimated drop rose from 2.0% to 6.5% in an
earlier grid).

The chip feeds the top through bumps on a 40 um grid of 12 columns and 4 rows that reaches
within about 20 um of the die's edges, VDD and VSS alternating along each row and from one
row to the next, so each rail has a bump every 80 um along a row and every 40 um across
rows. ``scripts/bump_sources.py`` finds the M9 strap of each bump's net
under its 16 um pad and writes four feed points along it into the sign-off configuration
(``make bump-sources``, after routing).

Scan
~~~~

The top's own flops are swapped as in the partition. The 5,544 ``clk_core`` flops are
shared out so that all 18 core chains come out near one length. The total, the top's
flops and the sixteen partition chains that the partition's scan stage writes out
(``scan_chains.txt``, 1,645 flops each), is divided by 18, which gives 1,770. Each
partition chain gets a segment of 1,770 - 1,645 = 125 flops ahead of it, taken from the
band above its half of the partition. The segment runs from its ``scan_in`` port on the
north edge through the flops, ordered as a U from the port, to a ``BUFx12f_ASAP7_75t_R``
after the last flop. That buffer drives an M7 wire over the partition to a
``BUFx4f_ASAP7_75t_R`` in the south strip beside the partition's ``scan_in`` pin, and both
buffers and both nets are kept from repairs. Each driver is fixed on a site of the row
under the last flop, since the placer would otherwise pull it over the partition toward
the strip.
Chains 16 and 17 share the remaining 3,544 flops by location (1,772 each), and chain 18
takes the 78 ``clk_fabric`` flops of the bridge, so no chain mixes clocks.

A scan load then takes 1,772 cycles, 17.7 us at 100 MHz, where it took 2,772 cycles
(27.7 us) with the top's flops in chains 16 and 17 alone. The ``scan_en`` tree also drives
the partitions' ``scan_en`` pins, which are on their north edges.

Clock tree
~~~~~~~~~~

The tree builder puts the partitions' clock pins on a tree of their own and balances each
to the latest register of its view (the view's ``max_clock_tree_path``, about 265 ps at
SS), while the partition's registers are clocked 225 to 232 ps after its pin on average.
Left so, the partitions' registers ran about 35 ps ahead of the top's, and flat timing,
which counts the port budgets from the mean over every register, missed by 34.7 ps on the
``lkp_`` outputs (run 31).

The partition's views therefore come with its registers' mean insertion at each corner
(``ctp_port_insertion.txt`` and its ``_typical`` and ``_fast`` twins), counted from the
clock port with a ``BUFx4_ASAP7_75t_R`` driving it, as the top does. After the tree is built, the
top's tree stage puts a delay buffer beside each partition's clock pin that is more than
3 ps ahead of the top's mean, tries each cell of ``partition_clock_buffers`` there, and
keeps the one, or none, that leaves the smallest gap, for up to four rounds. Routing brings
the clock to the western partitions later than the placement's estimate, so the ECO stage
does the same once more on the routed parasitics, swapping or removing the buffer at each
pin. The buffers are kept from repairs.

Spare cells
-----------

Both levels carry spare cells, so that a functional change after tape-out can be made in
metal alone. They are the only cells that serve no function of the current RTL: they are
kept for the changes to come. The pool is sized for a change like the IPv4 version check
of release 1.1, about 40 gates and two flops, which must be possible anywhere in either
level's standard-cell area from the clusters within 50 um of it.

Clusters
~~~~~~~~

Spares stand in clusters of 20 cells, every cluster holding every kind, so that a change
finds the gate it needs nearby. All come from the approved cell list, in the regular
threshold that most of the logic uses.

==================================================  =====  ============================================================
Cells                                               Count  Use
==================================================  =====  ============================================================
``TIELOx1``, ``TIEHIx1``                            1, 1   the cluster's own constants, for its inputs and for a change
``INVx1``                                           2      inversions, the most common patch
``BUFx2``                                           1      buffering a longer patch wire
``NAND2x1``, ``NAND3x1``, ``NOR2x1``, ``NOR3x1``    4      general logic
``AND2x2``, ``AND3x1``, ``OR2x2``, ``OR3x1``        4      masks and decodes without an inverter
``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``  4      muxes and enables in one stage
``XOR2x1``, ``XNOR2x1``                             2      compares and parity
``SDFHx1``                                          1      a register, already a scan flop
==================================================  =====  ============================================================

A cluster takes 8.64 um of row (2.33 um2) and is placed in two adjacent rows, each cell in
the first free sites from the cluster's point on. Its cells are named
``spare_NN_KIND_M`` (cluster, cell kind, index), and its tie nets ``spare_NN_tie_lo`` and
``spare_NN_tie_hi``, so that an ECO finds them by the ``spare_`` prefix.

Every input is tied to a tie cell of its own cluster, which an ECO can lift off in metal.
Inputs of NOR, OR, OAI and XNOR gates go to ``TIEHIx1`` and all others to ``TIELOx1``, so
that neither drives more than 25 pins. Outputs are left open. The flop's ``D``, ``SI`` and
``SE`` are tied low, which keeps it out of scan. Its clock pin is on ``clk_core`` from the
spare stage on, so that no stage or sign-off check finds an unclocked register. The tree
stage takes it off while the tree is built, as it does the macros' clock pins, and hangs it
on the nearest leaf buffer of the register tree afterwards. The spare flops have no path to
time, and at the top, where they stand along the whole band, the tree builder had balanced
them with the registers and clocked the top's registers up to 15 ps ahead of the
partitions' (record 022). Gates, tie cells and tie nets are marked ``dont_touch`` and every spare
is fixed, so that no repair, scan, tree or filler step resizes, moves or buffers them. The
flop alone is left free of ``dont_touch``, because the tree builder stops on a register that
it may not touch.

Spread
~~~~~~

The ``2_spares`` stage runs after the power grid and before the first global placement. It
takes the standard-cell area by query (the partition's core, and at the top the band above
the partitions' keep-outs) and puts one cluster at the middle of each cell of a grid of
``spare_grid_columns`` by ``spare_grid_rows`` over it. A point of a grid cell is then at most
half a pitch across plus half a pitch up from its cluster, which must stay under the 25 um
reach with room for the cluster's width and its shift to free sites. The top's south strip
holds only the edge buffers of the south pins and needs no spares, and the channels between
partitions have no rows.

=========================================  ======================  ======================
Quantity                                   ``ctp_port``            ``cymbal_ctp``
=========================================  ======================  ======================
Standard-cell area                         53.136 x 124.200 um     468.576 x 40.25 um band
Grid, columns by rows                      2 by 7                  20 by 2
Pitch across, up                           26.57 um, 17.74 um      23.43 um, 20.12 um
Reach of the grid                          22.2 um                 21.8 um
Clusters within 50 um of a corner          3 (51 gates, 3 flops)   3 (51 gates, 3 flops)
Clusters, spare cells, area                14, 280, 32.7 um2       40, 800, 93.3 um2
=========================================  ======================  ======================

The partition's 280 spares are about 1.2% of its placed cells and the top's 800 about 2.2%.
A tighter grid at the top follows from the band's height. Two rows of clusters 10 um inside
its edges leave 12 um across for a cell on the band's edge, so the pitch along the band is
at most 24 um.

Checks
~~~~~~

The floorplan check reads the list that the spare stage writes (``spares.txt`` beside the
database) and holds the spares to it. It reports the spares' share of cells and area apart,
and fails unless the count and kinds of every cluster are as planned, every spare stands
where the stage put it with the same cell, orientation and fixed status, every input is on
its cluster's own tie cells, every output is open, each spare flop is clocked and off the
chains, and every cell of the standard-cell area has a complete cluster within 25 um,
measured from the cell's centre to the cluster's as x distance plus y distance.
``check-spares-LEVEL`` runs these rules on the routed layout, which shows that no later
stage touched a spare.

Three steps find flops by cell name and leave the spare flops out by their prefix: the scan
stage, which stitches every other scan flop of the clock, the scan-shift check, which
compares the netlist's scan flops with the chains, and the floorplan check, which requires
every other scan flop on a chain. The equivalence proof on the placed netlist ignores the
spares as it ignores taps and fillers.

Spares taken in release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes the layout of release 1.2.1, whose commit the README names. Release
1.3 carries the rule in its RTL and lays both levels out anew, so all of its spares are free.

Release 1.2.1 takes 19 gates of the partition's spares for the IPv4 total-length rule,
from the three clusters nearest the parser's frame registers and the length check's flags
register (``u_length_check.flagged_end_q``). The distances are x plus y from each cell to
that register, as the ECO stage reports them. No flop is taken.

=======  ========================================================================  ==========
Cluster  Gates                                                                     Distance
=======  ========================================================================  ==========
02       XOR2, NAND2, OAI21, XNOR2, NOR2, AOI21, NAND3, OR3 (8)                    13.4 to 16.1 um
03       XNOR2, NOR2, XOR2, AND2, AOI21, NAND3, AND3, NAND2, INV, OAI21 (10)       15.2 to 18.4 um
05       OR3 (1)                                                                   28.1 um
=======  ========================================================================  ==========

The ECO's layout keeps all 280 spares in place, and 261 of them are free: every kind has 12
or more left in the partition, every tie cell and flop all 14, and 11 of the 14 clusters are
untouched. The 25 um reach rule binds the release. On the ECO's layout the farthest cell is
38.6 um from a complete, untouched cluster (``make check-spares-eco2``), so a further change
near the parser takes its gates from clusters 02 and 03 where they remain, or from 04, 00 and
01, all within 50 um of it.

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
Top row                                port 0 at the west, gaps of 4 um to 4.25 um (limit 10 um), one keep-out row above the south strip
Band and ends                          band at least 40 um, 4 um to 10 um from each end of the row to the core edge
Top cells                              in the band, but for the south pins' buffers (``edge_buffer_*``) and physical cells in the south strip
Pins                                   every port on its edge, ``clk_core`` within 1 um of the middle, top ``mac_`` and ``tx_`` pins within 0.05 um of their partition pins
Routing layers                         signal setting and pins up to M6 (partition) or M7 (top), supply pins on M6 or M9
Scan                                   no flop without scan, the planned chains traced from ``scan_in`` to ``scan_out`` (at the top through a partition chain, counted at the length that the partition's scan stage wrote), each on its one clock, every scan flop on one chain, lengths on each clock within 5% of the longest
Scan enable                            port fanout of 32 at most, every ``SE`` pin joined
Spares                                 the rules of Spare cells, above
=====================================  ==========================================================

``make check-floorplan-faults`` unmirrors a beat buffer, moves ``mac_valid`` to the north
edge, breaks chain 0 after its first flop, moves one spare gate by a site and stitches one
spare flop into chain 1, and passes only if the check reports each of these faults.

Results
-------

The top ends in an ECO stage on its routed layout. It gives every buffer that drives a
partition's ``scan_en`` pin a ``BUFx12f_ASAP7_75t_R`` and keeps it there, since the
partition's view allows 231 ps of slew and the functional constraints hold ``scan_en``
constant, so that no repair sees it. It trims the partitions' clock delay buffers (see
Clock tree), repairs slew and setup by resizing cells in place, repairs hold, and routes
the nets of every changed cell again.

Both levels were built to GDS in one pass from the committed scripts (the release build of
commit 34acbd8, release 1.3, at 853 ps), at the slow corner (SS) and the fast one (FF) in the
functional mode. The figures are the flow's own reports, spares included; sign-off's are in
``runs/``. The macros have a typical view only, so every figure that depends on them is an
estimate.

=========================  ======================  ======================
Figure                     ``ctp_port``            ``cymbal_ctp``
=========================  ======================  ======================
Die                        54.000 x 125.280 um     469.440 x 172.260 um
Utilization at ``3_gpl``   54.8%                   23.1% of the band and strip
Utilization at placement   56.3%                   25.6% of the band and strip
Placed WNS                 +51.9 ps                +59.2 ps
Routed setup, hold         +16.3 ps, +9.4 ps       +13.1 ps, +11.9 ps after the ECO
Router violations          0                       0
Scan chains                1,645 and 1,645         16 segments of 126, 1,766, 1,767 and 78
Spare cells                280 in 14 clusters      800 in 40 clusters
=========================  ======================  ======================

The spares are 1.0% of the partition's cell area and 1.9% of the top's, and with them the
partition's utilization at placement came out 0.4 points above release 1.0's 55.7% in
release 1.2 (56.1%) and 0.6 points above it in release 1.3 (56.3%).

.. image:: images/ctp_port_spares.png
   :alt: Placed port partition with its 14 spare clusters framed

.. image:: images/cymbal_ctp_spares.png
   :alt: Placed top level with the 40 spare clusters of its band framed

``spares.txt`` beside each level's databases lists every spare with its cell, place and
orientation, as the spare stage wrote it (``make spares-LEVEL``). ``doc/spare_clusters.rst``
gives each cluster's name and place at both levels, generated from those lists by
``make doc-spares``.

What moved in release 1.3
-------------------------

Release 1.3 lays both levels out again for 853 ps on the floorplans of release 1.2. The
outlines, pins with their sides and order, macros and their places, grids, bump points, routing
layers, spare clusters and scan plan are unchanged, and the floorplan check passes on both
placed levels with the same rules. What changed is inside the rows, each for a path that
853 ps could not carry (records 026 and 027, review rows R13-3 to R13-8):

* Every stage may use SLVT cells (``cell_flavors`` R, L and SL), and filler placement and the
  GDS merge take the SLVT cells too. Repair put 9.4% of the partition's cells and 19.0% of the
  top's in SLVT, most of them in the key register's byte selects and at the top's band-long
  wires and lookup inputs; both stay under the 28% cap (``make check-cells``).
* Repair may size and swap the threshold of the partition's rising-edge scan flops, which
  were barred before, so the boundary registers at the ``cfg_`` and ``req_key`` ports take
  an ``SDFHx4`` where their paths need it.
* The top's port buffers are ``BUFx4f`` (``BUFx2`` before) and the ECO stage keeps them at
  their routed drive, since the lookup inputs drive a wire into the band's east end.
* The top repairs hold with 15 ps of setup slack kept, so the hold cells of the response
  router's spare entries stand on their own branch and not on the lookup inputs' trunks, and
  the tree stage repairs hold at a 10 ps margin, as the partition does.
* The top's ECO stage moves the six spare flops at the band's west end that stood 69 to
  118 um from their leaf buffer onto two ``BUFx12f`` of their own beside those leaves (R13-8),
  so that their clock edge meets the 60 ps slew limit at TT.

In sign-off the partition's cells take 3,253.8 um2, 59.9% of its core with the macros
(run 121), against 3,278.3 um2 in release 1.2 (run 81), with 229 cells fewer; the top's take
5,357.9 um2 (run 122), against 4,998.9 um2 (run 82), with the late selects, the arbiter's
kept terms and the repair of the band's long wires.

The ECO of release 1.1
----------------------

Release 1.1 built the IPv4 version check into the routed partition of release 1.0 as an
ECO of 40 cells on the base layers, with ``flow/eco_version_check.tcl``. Release 1.2 carries
the check in its RTL and lays both levels out again, so the ECO stage and its targets are
no longer in the tree. You rebuild release 1.1 and its ECO with ``make signoff`` at the
commit that the README names for it, where this section's earlier text describes the stage.
