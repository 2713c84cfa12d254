Runs 74 to 80: laying out both levels with spares
=================================================

The spare stage places 14 clusters in the partition and 40 in the top's band before the
first global placement (``doc/floorplan.rst``, Spare cells). The partition took its spares
at no visible cost: every run below routed it with positive setup and hold in the flow's own
report, and its floorplan and spare checks passed. The top did not at first. Its worst
setup after the ECO stage fell from +26.9 ps in release 1.0 to +0.9 ps with the release RTL,
and to -7.1 ps with the RTL of release 1.2. These runs found why.

Every figure is the flow's own, setup at SS and hold at FF on extracted wires, after the
partition's routing or the top's ``7_eco``. Each run built both levels from synthesis with
4 threads, in about 10 minutes.

==== ================================================  ==================  ===================
Run  Build                                             ``ctp_port``        ``cymbal_ctp``
==== ================================================  ==================  ===================
74   release RTL, spare stage set to place nothing     +4.8 ps, +7.3 ps    +26.9 ps, +16.4 ps
75   release RTL, spares at both levels                +4.2 ps, +8.0 ps    +0.9 ps, +17.1 ps
76   release RTL, spares in the partition only         +4.2 ps, +8.0 ps    +5.2 ps, +15.5 ps
77   1.2 RTL, spares at both levels                    +7.3 ps, +6.0 ps    -7.1 ps, +16.3 ps
78   1.2 RTL, spare flops off the tree while it is     +2.3 ps, +9.5 ps    +19.6 ps, +17.8 ps
     built
==== ================================================  ==================  ===================

Run 74 is the control. With no spares the flow gives the release's layouts, which shows
that the fixed outline and the new stage change nothing else. Run 76 first left the top's
layout as it was, because the top's stage stamps did not hold the partition's views: the
list of views was defined after the stage rules that expand it, so only the partition's
chain file was stamped. Once the list came first, run 76 laid out the top again.

The top's misses were of two kinds. Before its ECO they were paths from a partition into
the lookup arbiter (-21.8 ps in run 77), and after it paths from the ``lkp_`` inputs into the
clock gates of the response router and the channel registers:

::

   Startpoint: lkp_rsp_valid[0] (input port clocked by clk_core)
   Endpoint: u_response_router.g_channel[0].u_head_gate.u_icg
    500.00  981.07 ^ input external delay
      1.16 1187.22 ^ u_response_router.g_channel[0].u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      2.11 1274.88 ^ u_response_router.g_channel[0].u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
            -7.13   slack (VIOLATED)

Both kinds follow from where the top's registers sit against the partitions'. The port
budgets count from the mean clock arrival over every register, and the partitions hold
about 26,000 of the 31,500. In run 77 the top's own registers were clocked at 447.6 ps mean
at SS, and the partitions' registers up to 15 ps later at SS and 22 ps later at FF, although
the ECO had taken the delay buffers out at the pins of ports 0 and 1. The top's clock gates
therefore met their enables early. In release 1.0 the top's registers were at 498.1 ps and
the partitions' 2 to 14 ps earlier.

The spare flops moved the top's tree. The spare stage hangs each spare flop on
``clk_core`` so that nothing is unclocked, and the tree builder then balanced forty sinks
along the whole band, twenty of them beyond the last top registers at the band's ends.
The spares carry no path to time, so run 78 takes their clock pins off the clock while the
tree is built, as the macros' are, and hangs each on the nearest leaf buffer of the
register tree afterwards. The top's registers then came to 477.8 ps mean, and setup to
+19.6 ps after the ECO. The partition's spare flops are treated the same way, and its
setup of +2.3 ps lies within the spread of runs 74 to 77.

Sign-off of run 78 (runs 79 and 80)
-----------------------------------

Run 79 ran the top's sign-off checks of timing and structure on run 78's layout, with
``--only``. Setup, hold and structure passed, and the electrical check failed on six pins of
one net:

::

   FAIL  electrical   11 of 13 items passed, 230 s
           fail slew/func/SS: 6 pins over; worst u_port3/scan_en 0.3262 ns (at most 0.3199), max_length10813/A 0.3261 ns (at most 0.32)

An ``INVx1_ASAP7_75t_R`` from synthesis drives the partition's ``scan_en`` pin, two clock
gates' test enables and two buffers there. The functional constraints hold ``scan_en`` at
0, so no repair sees the slew of its nets, and the ECO's own upsizing of the drivers of the
partitions' ``scan_en`` pins takes buffers only. In release 1.0 the same inverter drove a
lighter net and met the limit. The ECO stage now lifts the case analysis of ``scan_en``
while it repairs slew and capacitance, and reads the constraints again before it repairs
setup and hold. It found and repaired one slew violation with two cells resized and five
buffers added, and setup and hold after the ECO stayed at +19.6 ps and +17.8 ps.

Run 80 ran the same checks on the layout of the fixed stage. Electrical passed all 13 items
and slack all 36, with setup at +16.8 ps at SS and hold at +17.9 ps at FF in the functional
mode. Its clocks and constrained checks were stopped before they ended, to leave the
machine to the release run, which runs every check (record 023).

Not run
-------

Runs 74 to 78 ran no sign-off, and runs 79 and 80 only the checks named above. Runs 74 and
76 changed the spare stage by hand in a scratch copy, and those trees are not committed.
