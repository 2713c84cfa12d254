Runs 25 and 26: sign-off of both levels
=======================================

Run 25 was a whole sign-off run of the partition, recorded with ``--record`` at commit
f8c881b, whose partition RTL and scripts are those of 0db5e3b. It ended with every check
passing:

::

   SIGNOFF PASS ctp_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it (same database, without ``--record``) failed only the record check,
because the partition had grown from 18,582 to 18,959 cells at synthesis since run 8 with
the parser and key-register fixes of the second plan review.

=====================================  ====================  ====================
Figure                                 Run 8 (50c3465)       Run 25 (f8c881b)
=====================================  ====================  ====================
Setup slack at SS                      +1.6 ps               +7.4 ps
Hold slack at FF                       +6.7 ps               +9.4 ps
Clock skew, port skew                  15.9 ps, not kept     12.8 ps, 7.3 ps
Clock slew at the pins                 30.3 ps               30.7 ps
Static drop                            0.66%                 0.66%
Power at TT, workload                  not kept              25.4 mW, 20.8 mW of it in the macros' views
Cells at synthesis, placed             18,582, 22,010        18,959, 22,807
Gate-level runs                        failed                24 of 24
=====================================  ====================  ====================

The macros' Liberty power, with the specification's 1.5 mW and 0.6 mW added to each
macro, is most of the figure, so the power and the drop are estimates.

Run 26 was the first whole sign-off run of the top, on the layout of run 24 with the grid
of commit e4ee3f9, recorded with ``--record``. An earlier attempt on the same layout had
failed the deck on the grid's via stacks (6,832 V6 spacing and 215 M7 width markers), which
the M7 straps of e4ee3f9 removed. Timing, the deck, LVS, routing, levels and the goals
passed, with setup +21.2 ps, hold +12.1 ps, clock skew 17.4 ps and port skew 8.9 ps. It
failed four checks:

::

   fail slew/func/SS: 9 pins over; worst u_port5/scan_en 0.3316 ns (at most 0.2312), ...
   fail synth/test=workload: ... carried descriptor 016f21f325be, verdict gave 06f80adeb1f7
   error run: the workload test=workload fails on the final netlist: ... started 6 cycles after its verdict, bound 5

The slew miss is real: the scan enable tree's leaf buffers drive the partitions' pins,
whose views allow 231 ps. The ECO stage now gives those buffers a stronger drive. The
gate-level, power and drop checks fail in the command's Verilator model, which never
recomputes eight nets of the response router's port decode. The same netlists pass all 48
runs each in the project's simulator, and these three items stand in ``signoff/pending``
as faults of the tool.

Run 29 is the top's sign-off of record, at commit aa69c41, on the layout after the ECO
stage. The ECO gave the eight buffers that drive the partitions' ``scan_en`` pins a
``BUFx12f_ASAP7_75t_R`` and kept them from the repairs that follow, which had sized them
down again in a first try. A clean checkout rebuilt both levels with ``make`` to the same
DEF files, byte for byte, in 9.5 minutes on four threads.

::

   SIGNOFF OPEN cymbal_ctp (not signed off): 26 passed; open: gatesim, power, ir; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ====================  ====================
Figure                                 Run 26 (e4ee3f9)      Run 29 (aa69c41)
=====================================  ====================  ====================
Setup slack at SS                      +21.2 ps              +20.1 ps
Hold slack at FF                       +12.1 ps              +17.9 ps
Clock skew, port skew                  17.4 ps, 8.9 ps       17.4 ps, 8.9 ps
Clock slew at the pins                 not kept              32.4 ps
Slew at the partitions' scan_en        0.332 ns, limit 0.231 within the limit
Deck, LVS, routing                     pass                  pass
Gate-level, power, drop                fail in the tool      fail in the tool
=====================================  ====================  ====================

The project's own checks ran on the same build. Flat timing across both levels with their
parasitics passes at every corner and mode (setup +1.9 ps at SS, hold +9.5 ps at FF). The
bench passes all 48 runs on each of the synthesized and ECO netlists in the project's
simulator, and fails on a netlist with one gate of the router's decode inverted. The drop
estimate at the bumps misses the top's 2% share, with 3.36% on VDD and 4.59% on VSS at
262 mW, which stays open.
