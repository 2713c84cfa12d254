Run 16: partition configuration reset
=====================================

A check added to the bench's ``core_reset`` run writes PORT_ENABLE = 0, moves every slot to layer L3, applies a core reset of one cycle and starts a frame on every port at exactly E+3. The interface specification says such a frame is accepted and parsed with the reset slot set. Every frame was accepted but looked up with the wrong key:

::

   ERROR [key] ... request tag 00 ... with key c72ec9f9..., next is frame 146 (port 0 #0 ...) with key 1d114000...

The partition's boundary registers for the configuration had no reset. The extractors load their slot settings from them while the port is idle, so at E+3 they still held the set from before the reset. A reset of two cycles or more gave the path time to refill from the top, which is why the six-cycle case and every earlier reset test passed. The registers now take the reset values with the core, kept once in the package.

=================================  ===================  ===================
Figure                             Before (7376075)     After (30bb98f)
=================================  ===================  ===================
Bench runs passing                 11 of 12             12 of 12
Partition WNS at SS, 4_place       +34.2 ps (run 3)     +42.3 ps
Partition utilization, 4_place     55.3% (run 3)        55.8%
=================================  ===================  ===================

Run 17 placed the top with this partition's views at commit 3e07aeb, at +40.3 ps and TNS 0. The routed partition of run 8 predates this change, so its layout and sign-off figures belong to commit 50c3465 and must be rebuilt.
