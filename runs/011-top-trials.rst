Runs 27 and 28: two trials of the top that were not kept
========================================================

Both trials started from the routed top of run 24 (commit 3e84782) in a scratch copy, and
neither change was committed.

Run 27 split the top's core flops into a lower and an upper half of the band, so that
chains 16 and 17 would each run out along the band and back to their pins on the west edge.
Flat timing had found the functional path from the last flop of chain 17 to
``scan_out[17]`` 8.7 ps short at SS, because that chain covered the east half and ended in
the middle of the die. The new chains put hold misses of up to 17.5 ps on scan inputs of
the lane registers, which hold repair could not mend at global route, and the setup repair
that followed was taken back for the hold slack it cost:

::

   Timing: global route after repair, setup WNS -612.2 ps, TNS -159119.0 ps, hold WNS -3.7 ps

Run 28 kept the chains of run 24 and changed two things: the die's rounding, which the
review of the floorplan (DR-26) had found one grid step too wide, and the longest wire that
the repairs leave unbuffered, from 50 um to 180 um, since run 24's global-route repair had
first buffered the response buses every 50 um and taken them to -489 ps. It routed at
-9.5 ps on the inputs of the response router, with four router violations that two rounds
of rerouting did not clear.

==============================  ==================  ==================  ==================
Figure                          Run 24              Run 27              Run 28
==============================  ==================  ==================  ==================
Die                             469.440 x 172.260   469.296 x 172.260   469.296 x 172.260
Setup at global route, repaired -12.1 ps            -612.2 ps           -23.1 ps
Setup, routed                   +17.2 ps            not routed          -9.5 ps
Hold, routed                    +12.9 ps            not routed          +4.8 ps
Router violations               0                   not routed          4
==============================  ==================  ==================  ==================

The top of run 24 stands. The flat-timing miss on ``scan_out[17]`` stays open.
