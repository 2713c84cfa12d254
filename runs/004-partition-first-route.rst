Runs 5, 6 and 8: first routed partition and its sign-off
========================================================

The partition was taken through the new clock tree and routing stages at commit ca11be5,
from the same netlist as run 3. The tree was built from the ``clk_core`` pin at the middle
of the north edge with M5's resistance for clock wires. The macros' clock pins were taken
off the clock before the tree and hung on the nearest register leaf after it, and setup and
hold were repaired at SS and FF together. Global routing found no overflow, detailed routing
left no violation, and the flow's own extraction read +3.4 ps of setup and +9.0 ps of hold.

The whole sign-off then ran once on that layout. Setup, hold, port budgets, routing, LVS and
DRC passed. Three failures came from the layout:

::

   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between:
                      cancel_done, mac_valid, rsp_valid[1]
   FAIL  clocks       fail slew/func/TT: 87.292 ps (at most 60), u_egress.tx_desc[22]$_DFF_P_/CLK;
                      53 of 3289 pins over
   FAIL  ir           fail drop/VDD: 1.1817 % (at most 1), 8.27 mV at u_tracker.u_verdicts.u_macro

The three ports had lost the buffers that synthesis gave them, because setup repair after
the tree removes buffers that it finds useless for timing. The routing stage now buffers
every input port that drives logic directly, right after global routing, and its setup
repair keeps every buffer.

The slow clock edges were on the three leaves that also drove the macros' clock pins. Each
macro has two clock pins of 25 fF, against about 0.5 fF for a register, so a leaf that also
drove a macro had three times its planned load. Each macro now gets a BUFx12f of its own,
fed from the same net as the nearest leaf buffer, so that it is clocked at about the
registers' latency and its load stays off their leaves.

The drop at the verdict store came through the M5 straps that join the macro's M4 supply
bars to the M6 grid. Halving their pitch from 2.4 um to 1.2 um lowered the drop estimated
at placement from 9.0 mV to 5.5 mV at the macros.

The hold margin of the tree stage was 20 ps in run 5. Its hold buffers sat on input paths
with a 720 ps budget, and after the fixes above one such path read -1.1 ps of setup at
routing. A margin of 10 ps closed it. Run 6, at commit 8fdabf3, then passed every layout,
timing and deck check of sign-off:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed

=================================  =============  =============
Figure                             Run 5          Run 6
=================================  =============  =============
Setup at SS, sign-off              +3.2 ps        +1.2 ps
Hold at FF, sign-off               +8.8 ps        +8.8 ps
Setup, flow extraction             +3.4 ps        +2.7 ps
Hold, flow extraction              +9.0 ps        +9.6 ps
Clock slew at TT, sign-off         87.3 ps        30.4 ps
Clock skew, sign-off               54.9 ps        16.1 ps
Port skew, sign-off                47.2 ps        10.5 ps
Macro clock against register mean  +50 ps (SS)    +18 to +25 ps (SS)
Drop on VDD, sign-off              1.18%          0.66%
Global route overflow              0              0
Router violations, DRC             0, 0           0, 0
Cell area, sign-off                3,260 um2      3,203 um2
=================================  =============  =============

Both runs also failed ``gatesim``, on an assertion in ``ctp_cancel_merge`` of the top's RTL,
which the bench instantiates around the partition, and ``mutants`` at 83.3% against 85%.
Run 6 also failed ``bench`` on a pending row of the bench that no longer fails at this level.
None of these comes from the layout. Setup at SS is left with only 1.2 ps, so a change
anywhere in the partition can break it.

Run 8 rebuilt the layout at commit 50c3465, after the layout scripts were held to OpenROAD's
commands. The routing stage no longer repairs on extracted wires, which had gained nothing in
run 6, so hold at FF came out at +6.7 ps instead of +8.8 ps, and setup at +1.6 ps. Its
figures are the ones in ``runs/signoff.csv``. Every layout, timing and deck check passed
again, and so did ``mutants`` at 86.7%. The run still failed ``gatesim`` on the cancel
merge's assertion in all 24 netlist runs, and ``bench`` on the bench's pending row for the
``errors`` run, which the bench has since replaced. Not checked in these runs: the top with
the routed partition, which is run 7.
