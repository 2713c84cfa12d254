Integration notes
=================

Cymbal-CTP is delivered as one hard macro, ``cymbal_ctp``, with eight ``ctp_port``
partitions inside it. This guide tells you what the macro needs from the chip around it
and what you get from the repository. The ports and their behaviour are specified in the
interface document, and the plan gives the clocks, resets and budgets. The figures below
come from the release build; ``runs/`` names the run behind each of them.

Hand-off views
--------------

``make views`` builds both levels to GDS and writes the views into ``build/handoff``.

==========================  ====================================================================
File                        Content
==========================  ====================================================================
``LEVEL.gds``               layout, merged with the kit's cells
``LEVEL.lef``               abstract, with pins and obstructions up to M7 and supply pins on M9
``LEVEL*.lib``              timing views at the slow, typical and fast corners, each written alone
``LEVEL*_insertion.txt``    mean, earliest and latest clock insertion of the level's own registers
``LEVEL.v``                 routed netlist
``LEVEL.spef``              extracted parasitics of the routed layout
``LEVEL_*.sdc``             constraints of the functional and shift modes at 960 ps
``LEVEL_fast_*.sdc``        constraints of the functional and shift modes at 853 ps
==========================  ====================================================================

The SRAM macros (``fakeregfile_128x64`` and ``fakeregfile_32x46``) have no layout in the
kit, so the GDS holds every cell but those, and you must merge their layout when it exists.
They also have a typical timing view only. Every figure that depends on them, the
partition's timing through them, its power and its drop, is an estimate.

The views are written one corner to a session, from the functional constraints without
their input drivers. Each input pin whose loads lie more than 10 um away, and each clock
pin, has a buffer at the pin, so the views time a port within 3 ps of the routed layout at
SS (setup) and FF (hold) (``make check-views``). The LEF pins, their layers and shapes are
those of the routed layout (``make check-lef-gds``).

Speed grades
------------

From release 1.3 one macro serves two speed grades: 1.172 GHz (``clk_core`` at 853 ps) and
1.042 GHz (960 ps). It is built for 853 ps and signed off at both periods, and its outline,
pins, grids and bump points are those of release 1.0, so a chip floorplan made for the
1.042 GHz macro takes it unchanged. Every port budget in ps, every cycle count and both
latency bounds are the same at both grades. Constrain the macro with the SDC files of your
grade, ``LEVEL_fast_func.sdc`` and ``LEVEL_fast_shift.sdc`` at 853 ps or ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc`` at 960 ps. The timing views are those of the one layout and serve both.

Release 1.1
-----------

Release 1.1 added the IPv4 version check of the interface to every partition. It was built
as an ECO on the routed partition of release 1.0 (``make eco`` at the commit that the README
names for release 1.1), and all eight partition instances use the one ECO'd partition. At
that commit ``make views-eco1`` writes its views beside those of release 1.0 in
``build/handoff``, as ``LEVEL_eco1.gds``, ``LEVEL_eco1.lef``, ``LEVEL_eco1*.lib``,
``LEVEL_eco1.v``, ``LEVEL_eco1.spef`` and ``LEVEL_eco1_*.sdc``. Release 1.2 carries the same
function in its RTL and is laid out anew, so its views replace those of both earlier
releases.

The ECO adds 40 standard cells to the partition and moves, resizes or removes none. The new
cells stand in free sites of the base layers, so the change is not metal-only, and the
partition's GDS changes on the base layers and on the metal of the 83 nets routed again.
Its pins, outline, LEF, clock tree and scan chains are those of release 1.0, and no
register was added. The top's netlist, placement and routing are those of release 1.0 too,
and both levels' LEF files are equal to the release's byte for byte. Only the partition
inside the top changes, so you must take the 1.1 GDS of both levels and the 1.1 timing
views, which were written again from the ECO'd partition.

The sign-off figures of the top of release 1.1 are those of release 1.0 (setup +27.1 ps,
hold +17.4 ps, 209 mW, drop 1.52% on VDD and 1.56% on VSS, run 53). The partition has setup
+5.3 ps, hold +4.7 ps, 25.43 mW and drop 0.66% on VDD and 0.57% on VSS (run 52). Both levels
of release 1.1 are signed off, the top since release 1.1.1, which gives it an ordinary
configuration without a frozen table (runs 53 and 55). The release records in ``runs/``
give the details.

Spare cells
-----------

From release 1.2 both levels carry spare cells for metal-only changes after tape-out. They
serve no function of the current RTL. They are kept so that a later functional change can
be made on the metal layers alone, and the base layers of both GDS files can stay those of
the release. The partition holds 14 clusters (280 cells) and the top 40 clusters in its band
(800 cells), so every partition instance brings its own 14. A cluster holds two tie cells,
two inverters, a buffer, NAND, NOR, AND and OR gates of two and three inputs, AOI21, OAI21,
AOI22, OAI22, XOR2, XNOR2 and one ``SDFHx1`` flop, all from the approved cell list, and
every standard cell of a partition and of the top's band has a complete cluster within
25 um (x distance plus y distance).

Spares are named ``spare_NN_KIND_M``, with their tie nets ``spare_NN_tie_lo`` and
``spare_NN_tie_hi``. ``build/LEVEL/flow/spares.txt`` lists each with its cell, place and
orientation. Their inputs are tied to their own cluster's tie cells and their outputs are
open, so they draw only leakage. The spare flops are clocked by the leaf buffer of the tree
nearest them and stay off the scan chains, with ``SE``, ``SI`` and ``D`` tied low, so the
chains and the shift time are those of release 1.0. The netlists and the views hold the
spares like any other cell. An ECO that takes a spare into use lifts its inputs off the tie
net in metal and must itself add the flop to a chain if it wants it tested.

Release 1.2.1
-------------

Release 1.2.1 adds the IPv4 total-length rule of the interface to every partition, as a
metal-only ECO on the routed partition of release 1.2 (``make eco2``). Nineteen spare gates
are wired into the length check, and no cell is added, removed, resized or moved, so the
base layers of both GDS files are those of release 1.2. The partition's GDS changes on M1 to
M4 and the vias V1 to V3 alone, and its LEF holds the same pins and obstructions as release
1.2, with the supply pins listed first. The top's netlist, placement and routing are those
of release 1.2 (``make check-top-unchanged``). Take the 1.2.1 GDS of both levels and the
1.2.1 timing views, which were written again from the ECO'd partition.

At the commit that the README names for release 1.2.1, ``make views-eco2`` writes the views
beside those of release 1.2 in ``build/handoff``, as ``LEVEL_eco2.gds``, ``LEVEL_eco2.lef``,
``LEVEL_eco2*.lib``, ``LEVEL_eco2.v``, ``LEVEL_eco2.spef`` and ``LEVEL_eco2_*.sdc``. No spare
flop is taken, so the scan chains and the shift time are those of release 1.2. Release 1.3
carries the rule in its sources and is laid out anew, so its views replace those of every
earlier release.

Placement and pins
------------------

The macro is 469.440 x 172.260 um. Supply it on its M9 straps.

=========  ===================================================================================
Edge       Pins
=========  ===================================================================================
south      ``mac_*`` and ``scan_out`` of chains 0 to 15
north      ``tx_*``, ``rst_core_n``, ``scan_in`` of chains 0 to 15, and ``clk_core`` at the middle
east       ``lkp_*``, within the top 40 um of the edge
west       ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``, ``scan_en`` and chains 16 to 18, within the top 40 um
=========  ===================================================================================

Each ``mac_*`` and ``tx_*`` pin sits straight across the die edge from the partition that
it serves, so the MAC and fabric buses of port ``p`` leave the macro within its
partition's 54 um column, port 0 at the west. The ``scan_in`` pins of chains ``2p`` and
``2p+1`` lie on the north edge above partition ``p``.

Clocks
------

``clk_core`` (853 ps or 960 ps) and ``clk_fabric`` (2 ns) are asynchronous to each other. The
macro's tree balances the partitions' registers to the top's own, so one insertion delay
describes the whole macro. The figures are flat timing of the routed macro, with both
levels' parasitics and a ``BUFx4_ASAP7_75t_R`` driving each clock pin (the release build of
runs 37 to 40 at SS and FF, run 36 at TT):

========  ======================  =====================  ====================
Corner    Mean, all registers     Spread                 Mean, top registers
========  ======================  =====================  ====================
SS        496.5 ps                27.7 ps                498.1 ps
TT        356.1 ps                26.6 ps                351.0 ps
FF        276.9 ps                30.2 ps                268.7 ps
========  ======================  =====================  ====================

The table is that of release 1.0. In release 1.3.1 sign-off measured the mean over all
``clk_core`` registers at 475.1 ps at SS, 332.6 ps at TT and 253.0 ps at FF (run 133; release
1.2: 470.1 ps, 330.4 ps and 252.1 ps, run 82), and the top's own registers at 476.6 ps at SS
and 252.9 ps at FF in the flow's report, the spare flops included. The mean over all ``clk_core`` registers, the partitions'
included, is the reference of every port budget. The timing views carry the insertion in their arcs, so
you need no clock latency of your own for the macro.

Port budgets
------------

Each budget is the share of the ``clk_core`` cycle (2 ns for ``clk_fabric``) that the
macro leaves to the chip outside its pin, counted from the clock edge at the mean register
arrival above. The budgets of the specification's interfaces are the same in ps at both
grades, and the other ports take half the period of their clock. An input budget is the latest arrival at the pin after that edge,
and an output budget the time that the chip needs after the pin before its capturing edge.

=================================================  ========  ==========  ===========================
Ports                                              Clock     Budget      Load or driver
=================================================  ========  ==========  ===========================
``mac_*`` (in)                                     core      420 ps      ``BUFx4_ASAP7_75t_R``
``tx_*`` (out)                                     core      380 ps      5 fF
``lkp_*`` (in and out)                             core      500 ps      ``BUFx4_ASAP7_75t_R``, 10 fF
``rst_core_n``, ``scan_in`` and ``scan_out`` 0-17  core      426 ps      ``BUFx4_ASAP7_75t_R``, 5 fF
``ahb_*`` (in and out)                             fabric    900 ps      ``BUFx4_ASAP7_75t_R``, 5 fF
``rst_fabric_n``, ``scan_in`` and ``scan_out`` 18  fabric    1,000 ps    ``BUFx4_ASAP7_75t_R``, 5 fF
=================================================  ========  ==========  ===========================

The forwarding engine sits across the die, so the lookup channels get the largest budget.
At 960 ps ``rst_core_n`` and chains 0 to 17 take 480 ps. Every hold budget is 0 ps.

Power and drop
--------------

The chip feeds the macro through bumps on a 40 um grid of 12 columns and 4 rows, VDD and VSS
alternating along each row and from one row to the next, with four feed points on the M9
strap under each 16 um pad. The sign-off drop analysis uses these points, and a sparser
bump grid raises the drop. The specification shares the 3% static drop per rail between
the levels: 2% in the top's grid and 1% in a partition's.

Figures of the release build of release 1.3.1 (record 029), from the sign-off command's
workload run at TT and its drop analysis, at each grade. The workload spaces 64-byte frames
seven cycles apart, so at 853 ps it offers 112.5 Gb/s a port and its power and drop are upper
estimates for line rate.

=====================================  ==============================================  ===================================
Figure                                 853 ps                                          960 ps
=====================================  ==============================================  ===================================
Power of the top's own cells           7.9 mW (run 133)                                7.0 mW (run 135)
Power of one partition                 28.6 mW (run 132)                               25.5 mW (run 134)
Power of the macro                     236.7 mW (run 133)                              210.8 mW (run 135)
Static drop, top, limit 2%             1.71% VDD, 1.75% VSS (run 133)                  1.52% VDD, 1.56% VSS (run 135)
Static drop at the bumps, top          1.635% VDD, 1.744% VSS (``make check-ir-top``)  not run
Static drop, partition, limit 1%       0.75% VDD, 0.64% VSS (run 132)                  0.66% VDD, 0.57% VSS (run 134)
=====================================  ==============================================  ===================================

Test
----

The macro has 19 scan chains, shifted at 100 MHz with ``scan_en`` high, in the shift mode
(``sdc/cymbal_ctp_shift.sdc``). Hold ``scan_en`` low in functional use.

========================  ============================================================  ======
Chains                    Path                                                          Flops
========================  ============================================================  ======
0 to 15 (``clk_core``)    ``scan_in[k]`` on the north edge, 125 of the band's flops,    1,770
                          chain ``k mod 2`` of partition ``k/2``, ``scan_out[k]``
                          on the south edge
16, 17 (``clk_core``)     the top's other core flops                                    1,772
18 (``clk_fabric``)       the AHB bridge                                                78
========================  ============================================================  ======

A full load or unload takes 1,772 cycles, 17.7 us at 100 MHz. The scan flops have only an
inverting output, so the data is inverted at every flop: a bit comes out of a chain
inverted when the chain's length is odd. No chain mixes clocks or edges, so no lock-up
latch is needed. ``scan_en`` reaches every flop through a buffer tree. In the shift mode it
is timed against both clocks: it must arrive within 5 ns of the mean clock edge of either
clock, and it may change right after that edge.

Resets
------

Drive each reset synchronously to its clock. Hold ``rst_core_n`` low for at least 16
``clk_core`` cycles, and reset the forwarding engine's state for this block with the same
signal for as long, because a response that crosses a core reset would match a new frame.
Keep ``clk_fabric`` running while ``rst_core_n`` is low, at power-up too. At other times it
may stop while no AHB transfer is in progress.
The core acts on the reset three cycles late, loses the frames in flight, clears its
registers and counters, and accepts the first ``mac_`` beat three cycles after the reset
ends. A core reset alone ends any AHB access to the core with ERROR until the core is out
of reset.

A fabric reset may be one cycle long and touches the AHB bridge alone: traffic, registers
and counters run on, and a write cut by it either takes effect whole or not at all. The
interface document gives the exact cycles of both.

Forwarding engine
-----------------

The engine must take every request that ``lkp_req_valid`` shows once it raises
``lkp_req_ready``, return exactly one response for each taken request, cancelled or not,
on either response channel and in any order, and accept every cancel, ignoring one for a
tag that it has already answered. It must not reuse state across a core reset of the
block, as above.
