Runs 9 to 14: closing the top's placed timing in the RTL
========================================================

Run 4 left the top at -121.2 ps at placement, in the cancel merge and in the response router's path to the partitions. Each change below was placed from a checkout of its commit. The base moved between runs as other work landed, so each row compares with the run before it.

=======  ======================================================================  ======================  ======================
Commit   Change                                                                  Before (WNS / TNS, ps)  After (WNS / TNS, ps)
=======  ======================================================================  ======================  ======================
056e7fa  cancel merge: hold computed a cycle ahead, one-hot picks, AND-OR tag    -121.2 / -12,481        -66.9 / -4,152
dc6be37  response router: each bus driven from its channel's buffer head         -66.9 / -4,152          -28.9 / -1,353
df10571  router: a new response takes its bus at once, a losing head waits       -45.0 / -1,306          -114.7 / -41,834
         in the spare entry
2bfc23d  counters: events add into the low four bits at once, the upper bits     -114.7 / -41,834        -55.0 / -203
         carry in the counter's turn
475027b  cancel merge: pointer moves one port every cycle                        -55.0 / -203            +13.4 / 0
05fa97f  configuration registered once more in the band                          +13.4 / 0               +25.7 / 0
=======  ======================================================================  ======================  ======================

The cancel merge had encoded its picks to a port number and decoded them again through an adder, about 25 levels. The router had about twelve levels of age comparison in front of a 450 um wire to ``u_port0``, which alone took about 320 ps. With the buses driven straight from registers, the router's own paths met with +66 ps to ``u_port0``.

The strict buffer order of dc6be37 let a head that was waiting on another port's collision hold back the response behind it, which then left six cycles after its verdict rather than five (the bench's ``verdicts`` run). df10571 mended that, and the paths that then failed were the counters', whose late event pulses landed in adder chains that synthesis reshaped from one netlist to the next. After 2bfc23d the worst path was the cancel merge's pointer, which had followed the last pick, and then the configuration bus to ``u_port7``, about 500 um from the registers.

::

   flow: cymbal_ctp 4_place Timing: WNS 25.7 ps, TNS 0.0 ps at the slow corner

The top grew from 14,168 to 15,557 cells at synthesis. Every AHB access takes one more core cycle, and a COMMIT reaches the partitions a cycle later, both within what the interface specification states. The bench passed its twelve runs at every commit.

Placement moved unrelated top paths by about 50 ps from one netlist to the next, because synthesis trades slack for area down to its own estimate of 0 ps, so the top is fragile at +25.7 ps. Not checked in these runs: clock tree, routing, equivalence of the new top netlist and sign-off.
