Run 2: first placement of the top
=================================

The top was placed for the first time with the partition's abstract from run 1. It ended at -318.2 ps WNS and -65,461 ps TNS at SS, and 989 of the 1,019 failing endpoints were inside ``ctp_counters``. The failing paths in the counters were about 20 logic levels deep.

The counters were rewritten with one shared adder per port, which serves the port's eight counters in turn, so an event reaches its counter within eight cycles as the interface specification allows. The port's next counter is read a cycle ahead and the turn is kept one-hot. This also took the unit from about 11,600 to about 5,600 cells.

==========================  ============  ============
Figure                      Before        After (run 4)
==========================  ============  ============
WNS at SS, func             -318.2 ps     -121.2 ps
TNS at SS, func             -65,461 ps    -12,481 ps
Failing counter endpoints   989           0
==========================  ============  ============

The top's layout-mode constraints gave ``scan_en`` an input delay of 480 ps at core speed, which the ``scan_en`` tree across the die could not meet (-67 ps). That budget is still open.
