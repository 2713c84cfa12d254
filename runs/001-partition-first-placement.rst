Run 1: first placement of the partition
=======================================

The partition was placed for the first time on the netlist of about commit 52ad398, with twelve extractor slots. Repair after global placement ran against the layout-mode constraints, in which ``scan_en`` is free, and the stage ended at -106.5 ps and -305 ps TNS at SS. The worst path ran through the 19-bit add of the IPv4 checksum:

::

   Startpoint: u_ipv4_csum.sum_q[0]$_DFF_P_
   Endpoint: u_ipv4_csum.partial_q[18]$_DFF_P_
   ... eleven FAx1 and MAJx2 carry stages ...
   wns max -106.52

With ``scan_en`` held at 0, as the functional mode and sign-off hold it, that adder path read 146 ps slower than in the layout mode, so the repair had worked against figures that sign-off does not use. Why the case analysis moves that path so far was not analysed. Placement was changed to repair setup against the functional constraints, while the stages before it keep the layout-mode constraints so that scan paths are also seen.

The static drop estimated at placement, with the grid fed at every M6 pin, was 1.3% in the densest CRC logic, where cells at the end of a rail sat 5 um from an M5 strap. The M5 strap pitch was halved from 5.4 um to 2.7 um.

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
WNS at SS, func             -106.5 ps     +40.7 ps
TNS at SS, func             -305 ps       0
Worst estimated drop, VDD   1.3%          0.65%
Utilization                 not recorded  55.8%
==========================  ============  ============

Not checked in this run: hold, clock tree, routing and sign-off.
