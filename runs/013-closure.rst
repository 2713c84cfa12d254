Runs 32 to 36: one clock arrival across the hierarchy, balanced chains, exact views
===================================================================================

Run 31 left the top with flat timing 34.7 ps short at SS on the ``lkp_`` outputs, its two
core chains 68% longer than a partition's, and its sign-off open on the gate-level, power
and drop checks. These runs close all three from the top's scripts and the testbench. The
RTL is unchanged.

Run 32: where the clock stood
-----------------------------

Run 32 rebuilt commit 8282694 (the scripts of run 31) from an empty build and reproduced
its figures: the top routed at -7.4 ps and left the ECO at +2.9 ps, and flat timing missed
by 34.7 ps. Flat timing now reports the clock arrival at the registers of the top, of each
partition and at the macros:

::

   flat_timing: slow corner, func mode: setup WNS -34.7 ps, TNS -839.8 ps
   flat_timing: clock arrival clk_core, all registers: 31864 pins, mean 433.5 ps, 413.1 to 475.3 ps, spread 62.2 ps
   flat_timing: clock arrival clk_core, top registers: 5544 pins, mean 457.9 ps, 434.1 to 475.3 ps, spread 41.2 ps
   flat_timing: clock arrival clk_core, u_port2 registers: 3290 pins, mean 418.6 ps, 413.1 to 426.0 ps, spread 12.9 ps
   flat_timing: clock arrival clk_core, u_port4 registers: 3290 pins, mean 441.3 ps, 435.8 to 448.7 ps, spread 12.9 ps
   flat_timing: clock arrival clk_core, macros: 24 pins, mean 454.0 ps, 440.2 to 470.6 ps, spread 30.4 ps

At FF the top's registers stood at 244.8 ps on average and the partitions' at 220.3 to
243.4 ps. The partitions' registers thus led the top's by 17 to 39 ps at SS. The tree
builder puts the partitions' clock pins on a tree of their own and balances each to the
latest sink of its view, the ``max_clock_tree_path`` of 261 to 267 ps at SS, while the
partition's registers sit 232 ps behind its pin on average (225 ps with an ideal edge). Each
pin therefore reached about 193 ps, 265 ps ahead of the top's mean, where 226 ps would have
met it.

Run 34 looked for what changed between runs 29 and 31. It rebuilt the top of commit
039ebd5 with run 29's grid (M7 straps every 20 um, M8 straps of 1.6 um every 20 um) in a
scratch copy, and was not kept. The tree's spread over the top's registers already differed
at the tree stage, before any clock wire was routed: 12.0 ps with run 29's grid against
27.4 ps with run 31's, and 19.6 ps against 37.2 ps once routed. The denser grid changed the
placement, which the placer judges by the routing room that the straps leave, and the tree
follows the placement. The clock wires themselves were not the cause. The partitions' lead
came from the tree builder's use of the view, which both grids share.

Run 33: a delay cell at each partition pin
------------------------------------------

Commit 039ebd5 writes each partition view's mean register insertion beside it, and the
top's tree stage puts a ``BUFx4f_ASAP7_75t_R`` at each partition pin that is more than
half a buffer's delay ahead. Flat timing passed in both modes at both corners (+9.2 ps at
SS, hold +9.5 ps at FF), with the partitions' means 458.9 to 482.9 ps against the top's
465.9 ps at SS. It also found the top's own views written with ideal clocks, because the
abstract script took ``7_eco`` for a placed stage. They are now timed routed.

Run 35: trials toward the final build
-------------------------------------

The scan segments of DR-25, then the fixes that they and the balance called for, were
judged one build at a time, each at global route and once routed:

==========================================================  ================  ================  ==========================
Change                                                      Routed setup      After the ECO     Other
==========================================================  ================  ================  ==========================
segments, repairs free on the wire to the partition         +3.4 ps           +4.3 ps           18 cells below the band
segments with kept buffers at both ends                     stopped           ``-``             -42.6 ps at global route
the same, routing let go to -60 ps                          -37.1 ps          -34.0 ps          ``u_port0`` to the arbiter
wires to 100 um unbuffered, delay cell chosen of five       -10.0 ps          -10.0 ps          ``u_port0`` 25 ps late
ECO trims the delay cells on the routed parasitics          -10.0 ps          +3.9 ps           flat -9.1 ps at SS
insertion timed from an ideal edge corrected to 20 ps       +15.1 ps          +15.2 ps          flat +10.3 ps
inputs with far loads and clock pins buffered at the pin    +24.9 ps          +24.8 ps          views within 3 ps
==========================================================  ================  ================  ==========================

The worst paths throughout ran from ``u_port0`` at the west end to the lookup arbiter in
the middle of the band, about 250 um and twelve logic levels. Buffers every 50 um cost
about 30 ps on them, and the routed clock reached the western partitions 20 to 25 ps later
than the tree stage's estimate. The ECO stage now swaps or removes the delay cell at each
pin on the routed parasitics, by the larger gap of SS and FF.

Run 36: the final build
-----------------------

Commit c0ae859 (its layout scripts) was built from an empty folder:

::

   flow: ctp_port 6_final Timing: routed, setup WNS 4.8 ps, TNS 0.0 ps, hold WNS 7.3 ps, TNS 0.0 ps
   flow: cymbal_ctp 6_final Timing: routed, setup WNS 26.9 ps, TNS 0.0 ps, hold WNS 11.7 ps, TNS 0.0 ps
   flow: cymbal_ctp 7_eco Timing: after the ECO, setup WNS 26.9 ps, TNS 0.0 ps, hold WNS 16.4 ps, TNS 0.0 ps
   flat_timing: PASS slow corner, func mode with parasitics, setup 15.5 ps, hold 35.8 ps
   flat_timing: PASS fast corner, func mode with parasitics, setup 211.8 ps, hold 9.0 ps
   check-views: PASS every level and corner within 3.0 ps
   check_floorplan: PASS chain balance on clk_core: lengths 1770 (16 times) 1772 1772

==========================  ===========================  ===========================
Clock arrival, flat         SS                           FF
==========================  ===========================  ===========================
All 31,864 registers        496.5 ps, spread 27.7 ps     276.9 ps, spread 30.2 ps
Top's 5,544 registers       498.1 ps, spread 16.6 ps     268.7 ps, spread 13.2 ps
Partitions' means           487.7 to 501.2 ps            272.6 to 283.9 ps
Partition spread, each      14.2 ps                      15.0 ps
==========================  ===========================  ===========================

============================  ======================  ======================
Figure                        Run 32 (8282694)        Run 36
============================  ======================  ======================
Flat setup at SS, func        -34.7 ps                +15.5 ps
Flat hold at FF, func         +9.5 ps                 +9.0 ps
Partitions behind the top     -39 to -17 ps (SS)      -10.4 to +3.1 ps (SS)
Top, after the ECO            +2.9 ps, +16.3 ps       +26.9 ps, +16.4 ps
Partition, routed             +3.8 ps, +7.8 ps        +4.8 ps, +7.3 ps
Core chains                   1,645 and 2,772         1,770 and 1,772
Scan load at 100 MHz          27.7 us                 17.7 us
Views against the layouts     up to 6.2 ps            up to 2.4 ps
============================  ======================  ======================

At TT, flat timing put all registers at 356.1 ps on average (spread 26.6 ps) and the top's
at 351.0 ps. The hold on the scan segments, timed through the 16 buffers beside the
partitions' ``scan_in`` pins in the flat session at FF in the shift mode (a one-off copy of
``scripts/flat_timing.tcl``), was 135.2 ps at worst:

::

   flat_timing: segment pins 16
   flat_timing: scan segment wires: worst hold slack 135.2 ps, worst setup slack 9634.6 ps

The flow's figures above are its own reports; sign-off's are in the next record.
