Runs 3 and 4: both levels with sixteen slots
============================================

Both levels were synthesized and placed from commit c163cf7, the first one with the whole RTL and ``NUM_SLOTS`` set to 16.

The partition met timing at placement with +34.2 ps, and its worst paths are the ``req_key`` outputs against the 720 ps output budget that the partition takes from the top. Utilization came to 55.3%, and the estimated worst drop to 0.52% on VDD.

The top ended at -121.2 ps. Two groups of paths fail:

::

   Startpoint: u_cancel_merge.seen_slot[8]$_DFF_P_
   Endpoint: u_cancel_merge.lkp_cancel_tag[2]$_DFF_P_
   ... held compare, rotate, priority pick, FAx1 pointer add, 8:1 tag mux ...
   -121.17   slack (VIOLATED)

   Startpoint: u_response_router.age[5]$_DFFE_PP_
   Endpoint: u_port0 (rsp_verdict[53])
   ... twelve levels of age compare and pick, then seven BUFx6f across 450 um ...
   -107.98   slack (VIOLATED)

In the cancel merge the pick is encoded to a port number and decoded again to select the tag, with an adder in between. In the response router the pick logic sits in front of the 450 um wire to port 0, and the wire alone takes about 320 ps. The fix is in the RTL: a registered hold term and one-hot picks in the cancel merge, and buses that carry each channel's buffer head straight from its registers in the router, with only the per-port valid gated by the collision term.

==========================  ============  ============
Figure                      ctp_port      cymbal_ctp
==========================  ============  ============
WNS at SS, func             +34.2 ps      -121.2 ps
TNS at SS, func             0             -12,481 ps
Cells at synthesis          18,585        14,302
Estimated drop, VDD         0.52%         3.19%
==========================  ============  ============

The top's estimated drop of 3.19% is over its 2% share. It is computed at SS with the libraries' power and the grid fed at every M9 strap, so it is not the sign-off figure, which comes at the typical corner with the workload's activity and the bumps as sources. Not checked: hold, clock tree, routing and sign-off.
