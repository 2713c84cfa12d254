Runs 18 to 24: the top's floorplan without side strips
======================================================

Run 7 had shown that the side strips of the plan could not route: they held four fifths of
the top's cells, and every net between a strip and the partitions had to cross the band.
The strips were removed and every top-level cell was put in the band, 40 um high. The band's
height comes from the signals at its centre, as the floorplan document derives it. All runs
below were judged at global routing first, and detailed routing was started only once the
global route had no overflow.

Run 18 (scratch copy of the scripts of afa7ff0, RTL of that hour, not a commit) routed the
top globally without overflow for the first time and routed it in detail at -19.5 ps setup.
Its sign-off timing then failed two items that the layout had to answer:

::

   fail SS: 1120 of 37274 loaded nets have no or partial parasitics (unrouted or open?): mac_bytes[0], ...
   fail port_buffers: 2568 ports meet logic with no buffer or pad between: mac_bytes[0], ...

The top's MAC pins lay on the partitions' pins with no wire between them, and no top-level
port had a buffer before its partition pin. The pin placer had also moved many of those
pins off the partitions' blockage (``PPL-0070``), so their nets ran along the die edge.
The pins are now drawn straight across the die edge from each partition pin, and each gets
a buffer, the MAC buffers in a strip of five rows under the partitions.

Two tries at the remaining setup misses, which were the ``lkp_`` outputs, were dropped.
Fencing the channel and response units into the east 60 um of the band made 2,630 nets
cross the fence's edge against 1,298 tracks (run 19). Moving the registers that drive the
``lkp_`` outputs to their pins made the inverters behind them drive their other loads
across the band, and the top missed by 68 ps at global route (run 20).

The strip then brought its own faults. The rail on the top edge of its last row touched
the partitions' metal (16 shorts, run 21), and its M5 straps stood on two M5 MAC pins, where
the router left two minimum-area markers (runs 22 and 23). A row of keep-out under each
partition and a 0.54 um margin under the strip removed both. Nets that the router leaves
with a marker are now routed again from their guides, up to twice.

==============================  ========================  ========================
Figure                          Run 7 (side strips)       Run 24 (band only)
==============================  ========================  ========================
Commit                          8fdabf3, RTL uncommitted  0db5e3b
Die                             509 x 158 um              469.440 x 172.260 um
Global route                    24,740 gcell edges short  no overflow
Setup, routed (flow's report)   not routed                +17.2 ps
Hold, routed (flow's report)    not routed                +12.9 ps
Router violations               not routed                0
Clock spread at SS, routed      not routed                24.5 ps over 5,544 registers
==============================  ========================  ========================

Not run here: sign-off of the top, which follows in the next record.
