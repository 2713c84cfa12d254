Runs 109 to 116: the top closed at 853 ps
=========================================

Run 108 (record 026) left the top 91.6 ps short after routing, with every failing path on
the top's side of the boundary. Runs 109 to 111 took in the two RTL changes of the review and
one flow change, each in a clone of the project with the routed partition of run 107, and runs
112 to 116 closed the last picoseconds in the project's own build, through the top's ECO
stage. Figures are the flow's own, at SS with 5% OCV, routed; the flat figures come from flat
timing across both levels at 853 ps (``func``, SS).

=====  ================================================================  ============  ==========  ==========================
Run    Change                                                            Routed setup  Hold        Flat, failing endpoints
=====  ================================================================  ============  ==========  ==========================
108    release 1.2's top RTL (record 026)                                -91.6         +0.9        -94.4 ps, 194
109    arbiter with ``req_valid`` at its last levels (R13-4)             -76.7         +13.5       -68.8 ps, 35
110    late selects on ``lkp_req_ready`` and ``lkp_rsp_valid`` (R13-3)   -31.6         -3.7        -49.6 ps, 384
111    hold margin of the tree stage 10 ps instead of 20                 -7.7          +8.6        -8.9 ps, 13
112    ECO stage run (scan enable buffers no longer refused)             -1.1          +11.5
113    ECO sizes late paths again after its hold repair, aims 15 ps      -1.9          +11.4
114    port buffers of the top BUFx4f instead of BUFx2                   -1.7          +11.3
115    port buffers kept at their routed drive in the ECO                -0.5          +11.3
116    hold repair keeps 15 ps of setup slack at the top                 +12.9         +11.9        +16.4 ps, none
=====  ================================================================  ============  ==========  ==========================

Runs 112 to 116 give the figures after the ECO stage, which sizes cells in place, repairs
hold and routes again what it changed.

The arbiter
-----------

With the arbiter of run 109 every path from the partitions' ``req_valid`` into the arbiter
met the clock (run 108: -29.1 ps into ``in_flight_slot``, -24.0 ps into ``req_grant``), and
so did ``lane_grant`` into the lanes' centre registers and the cancel merge, whose paths had
read ``in_flight`` and ``in_flight_slot``. What was left ran from the lookup pins:

::

   GRP   3   -68.8 lkp_req_ready[*] -> u_channel_out.g_channel[*].skid_count[*]$_DFF_P_/D
   GRP   6   -64.3 lkp_req_ready[*] -> u_channel_out.g_channel[*].g_entry[*].u_entry_gate.u_icg/ENA
   GRP   2   -39.4 lkp_rsp_valid[*] -> u_response_router.g_channel[*].u_head_gate.u_icg/ENA

The late selects
----------------

Run 110 took in the late selects. No clock-gate enable read the lookup inputs any more, but
the paths into the output register and the response router's head now missed through hold
buffers on the ready and valid trunks, which the tree stage had put there at a 20 ps hold
margin. After routing the same paths had 48 ps of hold in hand at FF:

::

   lkp_req_ready[0] (in)                                   19.7  1054.9
   port_buffer11610/Y (BUFx4_ASAP7_75t_R)                  64.1  1119.0
   ...
   hold11225/Y (BUFx3_ASAP7_75t_SL)                        25.8  1173.2
   hold20113/Y (BUFx2_ASAP7_75t_R)                         26.7  1207.1
   ...
   -49.6   slack (VIOLATED)

With the tree stage's hold margin at 10 ps, as in the partition, run 111 routed at -7.7 ps.

The ECO stage
-------------

The ECO stage of run 112 first stopped: it gives the buffers that drive the partitions'
scan enable pins a stronger drive, and the scan stage had now marked them ``dont_touch``
(ODB-0368). The stage clears the mark on each buffer that it swaps and sets it again. The
stage then closed to -1.1 ps. Every remaining miss was a lookup input whose short branch
into a spare entry needed hold cells at FF and whose long branch into the head entry then
missed setup at SS through them. Sizing again after the hold repair (run 113) and a stronger
port buffer (run 114) did not close it, because the hold repair of the ECO stage sized the
port buffer back down to a BUFx2 (run 114, ``port_buffer8979``, 63 ps). With the port
buffers kept as routed, run 115 missed by 0.5 ps on ``lkp_rsp_tag[0]``, through five hold
buffers that sat on the trunk ahead of the fork into ``spare`` and ``entry``:

::

   lkp_rsp_tag[0] (in)                                     20.38  1034.76
   port_buffer8905/Y (BUFx4f_ASAP7_75t_R)                  46.36  1081.12
   hold7133/Y (BUFx2_ASAP7_75t_L)                          29.96  1111.09
   hold17308/Y (BUFx2_ASAP7_75t_L)                         22.01  1133.09
   hold20124/Y (BUFx2_ASAP7_75t_R)                         29.03  1162.13
   hold7134/Y (BUFx2_ASAP7_75t_L)                          22.64  1184.76
   hold7135/Y (BUFx2_ASAP7_75t_R)                          30.82  1215.58
   u_response_router._1105_/Y (AO32x1_ASAP7_75t_SL)        28.47  1244.05
   u_response_router._1106_/Y (AO32x1_ASAP7_75t_SL)        26.66  1270.71
   -0.50   slack (VIOLATED)

Hold repair at the top now keeps 15 ps of setup slack at every stage, so a hold cell goes
only where the path through it has that much in hand, which puts the hold cells for the spare
entries on their own branch. The partition keeps 0 ps, and its layout came out byte for byte
as in run 107. Run 116 met the clock after the ECO stage with +12.9 ps of setup and +11.9 ps
of hold, and flat timing across both levels met both grades at SS and FF in both modes
(853 ps: setup +16.4 ps at SS, hold +9.4 ps at FF; 960 ps: setup +89.1 ps).

Cells and SLVT
--------------

The top's synthesis grew from 15,593 cells to 16,756 with the two RTL changes (the late
selects' kept choices, about 850 cells, and the arbiter's kept terms, about 100). The routed
top of run 116 holds 39,730 cells, 7,561 of them SLVT (19.0%), against 38,665 and 15.5% in
run 108. Synthesis chose almost none (0.4% of its netlist), and repair put the rest where
the band's long wires and the lookup inputs needed it. Counted by instance name in the
routed DEF:

==========================================  =============  ============
Cells                                       SLVT           All
==========================================  =============  ============
top: load-slew buffers of repair            3,161          8,867
top: rebuffers of setup repair              1,769          2,748
top: ``u_channel_out``                      1,188          4,142
top: ``u_response_router``                  399            879
top: ``u_request_lanes``                    270            2,334
top: ``u_lookup_arbiter``                   132            553
partition: ``u_keygen``                     1,020          8,963
partition: rebuffers of setup repair        264            975
partition: ``u_tracker``                    155            3,422
partition: port buffers                     124            234
==========================================  =============  ============

In the partition SLVT went mostly to the key register's byte-select muxes behind each beat
and the extractors, which the review expected, and to the boundary's buffers. The partition
holds 2,162 SLVT cells of 22,907 (9.4%), 3.3% of them from synthesis.

Not checked
-----------

Runs 109 to 111 ran in a clone with the routing stage's limit lowered, so that each reached
detailed routing; the limits of the project's settings were not changed. No sign-off command
ran on runs 109 to 116 beyond the partition's; the release build that follows them signs
both levels off.
