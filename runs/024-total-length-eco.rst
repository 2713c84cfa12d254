Runs 89 to 96: the total-length ECO on the spares
==================================================

Release 1.2.1 adds one rule to the IP length check of *Requirements for IP Version 4
Routers* (RFC 1812), section 5.2.2: an IPv4 total length below IHL x 4 fails the check. The
RTL change is one comparison joined with the length check's end-beat flags
(``flagged_end_q <= flagged || ip_header_short``), so the condition is captured with the
frame's end beat, as the frame fields still belong to that frame, and the error is judged
where the other length comparisons are. No error becomes known earlier or later.

The layout change is made on the routed partition of release 1.2 in metal alone. Runs 89 to
93 are the ECO stage while it was written, on the release build of d251222 held in a build
folder of the project's checkout. Their scripts were the stage's drafts and are not in the
tree in that form; run 93 is the stage as committed in d5e7426. Runs 94 and 95 are trial
sign-offs of both ECO configurations on the layout of run 93, and run 96 wrote the ECO'd
partition's first record in the checkout, which the top's drop check on the ECO's build
reads and the release build writes again.

Mapping
-------

The rule needs a 10-input zero test of total length bits 15 to 6, a 4-bit compare of bits
5 to 2 against the IHL, the IPv4 flag and an OR into the flags register's input. Every
register offers only its inverted output (``SDFHx1`` has ``QN`` alone), so the compare runs
from bit 0 up on ``QN`` nets: a bit is less where the two differ and the IHL bit is set, and
where they differ the inverted total-length bit equals the IHL bit, which saves the
inverters. The change takes 19 gates and no flop:

==============================  =============================================================
Part                            Gates
==============================  =============================================================
Compare, bits 0 and 1           XOR2, AND2, XNOR2, NOR2, AOI21 (cluster 03)
Compare, bits 2 and 3           XOR2, NAND2, OAI21, XNOR2, NOR2, AOI21 (cluster 02)
Zero test of bits 15 to 6       NAND3 (02), NAND3, AND3, NAND2 (03), OR3 (02)
IPv4 flag and the compare       OR3 (05)
Flags register's input          INV of ``flagged``, OAI21 (03)
==============================  =============================================================

The flags register's ``D`` pin moves from ``u_length_check._403_`` (``flagged``) to the
OAI21's output. Equivalence with the patched RTL proves the mapping: eqcheck on the ECO's
netlist with unused spares left out, and sign-off's ``equiv`` and ``rtl`` checks.

Routing
-------

The router moves untouched neighbours and clock trunks, and routes a net again whole when
its wire reaches above the router's top layer. The stage therefore routes in a scratch
database read from the DEF, in which every net but the changed ones, clocks included, is
held as special wiring. The changed nets are the 19 new ones, 21 tapped ones (the frame
registers' ``QN`` nets and ``flagged``) and the tie nets that lost inputs. The tie nets and
``flagged`` are first trimmed to their remaining pins (edges peeled off from the open ends
until each end is on a pin or a joint). The routed nets are then spliced into the release's
DEF, and the splice fails if the old wiring of a net with new pins is not found in place
(``make test-eco2-splice``).

=====  =====================================================================================  ==========================================================
Run    Scratch database                                                                      Result
=====  =====================================================================================  ==========================================================
89     changed nets keep only the new pins and their nearest old pin, old wiring held;         stopped, DRT-0073: no access point for ``u_parser._0774_/A3``
       tie nets held                                                                         under its net's own held via, and for ``spare_03_NAND2x1_0/A``
                                                                                             under its cluster's held tie wire
90     changed nets keep their pins and wiring; tie nets routed again whole;                  0 violations, but ``u_parser._0021_`` lost 19 of 27 wiring
       ``-top_routing_layer M4``                                                             elements and ``u_parser._0177_`` 24 of 25: both reach M5,
                                                                                             and were routed anew
91     as run 89, with the vias on the kept old pin left to the router, and tie nets          110 violations (48 shorts, 44 minimum area, 17 end-of-line,
       routed again whole                                                                    1 spacing) against the old pins set aside
92     changed nets keep their pins and wiring, their new wire limited to M2 to M4 net by    0 violations, every tapped net's old wiring in place, but
       net, no top layer                                                                     ``u_parser._0177_`` and ``u_parser._0176_`` branched on new M5
                                                                                             and M6 wire from the M5 of ``_0177_``
93     as run 92, with the IPv4 flags' OR3 taken from cluster 05 in place of 03               0 violations, no new wire above M4, no tapped net's wiring
                                                                                             moved; the router reshaped 17 and 6 wiring elements of the
                                                                                             tie-low nets of clusters 03 and 02
=====  =====================================================================================  ==========================================================

In run 92 the OR3 stood in cluster 03, 11 um south of the IPv4 flags' registers, whose
``QN`` net ``_0177_`` runs on M5 towards the partition's east side. The router joined that
M5 wire and went up to M6 to reach the new pin. Cluster 05 stands 7 um north of the
registers, and from there the router joins both nets on M2 to M4. Run 93's layout was
checked in the final session with the router's own checks: 0 wiring faults, 0 rule
violations in the spliced layout and 0 antenna violations.

========================================  ====================  ====================
Figure (flow, extracted, SS and FF)       Release 1.2           Run 93
========================================  ====================  ====================
Setup WNS                                 +2.3 ps               +2.3 ps
Hold WNS                                  +9.5 ps               +9.5 ps
Through the taken spares, setup / hold    none                  +18.6 ps / +56.5 ps
Nets routed again or added                none                  45 (19 new, 21 tapped, 5 tie)
Wiring elements added                     none                  886, on M1 to M4
========================================  ====================  ====================

Trial sign-off
--------------

Run 94 signed off the ECO'd partition at dafb521, while the model and bench patches of
829ccfd were still being written, with every check but its ``record``, which had no row yet
(29 passed). ``frozen`` passed all 17 items: ports, pins, pin order, outline, placement,
base layers, clock tree, and M5 to M9 and V4 to V8 with 0 changes, with cells added,
removed, resized and moved all 0 and 45 nets routed again. Setup came to +3.0 ps on the
release's worst path (``cfg_slots[39]`` into its boundary register, +3.5 ps in release 1.2):
the path is the same, and the port's budget is taken from the latest register clock, which
arrives 0.4 ps later at ``u_keygen.g_bank[0].stored_q[238]`` with the coupling of the new
wires. Hold stayed at +9.1 ps. The mutant draw kept the survivors 7 and 19 of release 1.2. The function
checks are judged again on the final patches in the release build (record 025).

Run 95 signed off the top of release 1.2 with the ECO'd partition's views and GDS: 28
checks passed, and only ``record``, which had no row yet, and ``levels``, which read run
94's verdict, failed. Its slack, skew, power and drop were those of release 1.2 to the
digit. Run 96 then passed every check of the partition with ``--record`` (29 passed), at
the figures of run 94.
