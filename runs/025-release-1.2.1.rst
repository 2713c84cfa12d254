Runs 97 to 103: release 1.2.1
=============================

Release 1.2.1 is the total-length ECO of record 024 on the routed partition of release 1.2,
with the top of release 1.2 signed off again around it. Commit 496f2d0 was cloned afresh
beside the project's checkout, with ``build`` linked to an empty folder, and built with
``make signoff SIGNOFF_ECO2_FLAGS=--record``. That rebuilt release 1.2 from synthesis to
GDS, ran the ECO (``make eco2``: the patched copy, both levels synthesized from it, the ECO
stage, the top timed again, the equivalence proof and the hand-off views), ran the sign-off
command on the four configurations one at a time and the project's checks on both builds
beside them. The configurations of release 1.2 ran without flags, so their ``record``
check compared the rebuild with the record of release 1.2 (runs 97 and 98), and the ECO's
ran with ``--record`` (runs 99 and 100). The ECO's two configurations were then run with
``--release`` in the same clone (runs 101 and 102). The clone sat beside the locked limits,
so every run checked the lock. The whole ``make signoff`` took 74 minutes, the layouts of both builds about 10 of them, since the tools replayed stages whose inputs they had seen.

Verdicts
--------

::

   SIGNOFF PASS ctp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                (run 97, record 18 of 18)
   SIGNOFF PASS cymbal_ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (run 98, record 19 of 19)
   SIGNOFF PASS ctp_port_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record           (run 99, --record)
   SIGNOFF PASS cymbal_ctp_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record         (run 100, --record)
   SIGNOFF PASS ctp_port_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults                   (run 101, --release, record 18 of 18)
   SIGNOFF PASS cymbal_ctp_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults                 (run 102, --release, record 19 of 19)
   SIGNOFF PASS ctp_port_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults                   (run 103, --release at fb09900, frozen 19 of 19)

The ``--record`` runs rewrote the partition's rows of ``runs/signoff.csv`` as run 96 had
written them and added the top's, which the release commit carries. ``make survivors``
passed in the same clone (both proofs hold and both controls fail), and so did
``make test-eco2-dont-touch``, ``test-eco2-splice``, ``test-top-unchanged`` and
``test-spares-eco2``. ``.ci/run`` on clean clones of 72f5b23 and 00c80a3, whose build
inputs are those of 496f2d0, passed in 934 s and 975 s, ``make test-eco2-case`` among its steps (336 of 336 short
frames forwarded by the release RTL).

Frozen and the cell figures
---------------------------

The partition's configuration holds the routed partition of release 1.2 as its start. Its
``frozen`` check passed all 17 items with 0 changes: ports, pins, pin order, outline,
placement, base layers and clock tree, and the layers M5, V5, M6, V6, M7, V7, M8, V8, M9 and
V4. A probe of the same check on M1, V1, M2, V9 and the pad layer then found 35, 35 and 45
changes on the first three, all at the new nets' vias and wires, and none on V9 and the pad
layer. Those two joined the frozen layers at fb09900, and the partition's ``--release`` run
on the same build passed with all 19 items (run 103). The change therefore needs the masks
of M1 to M4 and V1 to V3 alone. Its goals read 0
cells added, 0 removed, 0 resized and 0 moved, and 45 nets routed again. The top's DEF and
netlist are those of release 1.2 byte for byte (``make check-top-unchanged``), so its
configuration freezes nothing, as in release 1.1.1.

Slack against release 1.2
-------------------------

=========================================  ====================  ====================
Figure                                     Release 1.2           Release 1.2.1
=========================================  ====================  ====================
Partition setup, func, SS                  +3.5 ps (run 81)      +3.0 ps (run 99)
Partition hold, func, FF                   +9.1 ps (run 81)      +9.1 ps (run 99)
Top setup, func, SS                        +16.8 ps (run 82)     +16.8 ps (run 100)
Top hold, func, FF                         +17.9 ps (run 82)     +17.9 ps (run 100)
Flat timing setup, SS, both modes          +22.2 ps              +18.6 ps
Flat timing hold, FF, both modes           +9.5 ps               +9.5 ps
Partition port skew, SS                    8.5 ps                8.4 ps
Partition power, TT                        25.42 mW              25.42 mW
Partition drop, VDD and VSS                0.66%, 0.57%          0.66%, 0.57%
Top drop, VDD and VSS                      1.52%, 1.56%          1.52%, 1.56%
=========================================  ====================  ====================

The partition's worst setup path is the same in both releases, ``cfg_slots[39]`` into
``cfg_slots_q[39]``, an input port whose budget is taken against the latest register clock.
That clock arrives 0.4 ps later with the ECO (at ``u_keygen.g_bank[0].stored_q[238]`` in
place of ``stored_q[205]``), from the coupling of the new wires, and the slack follows it
by 0.5 ps. The worst hold path, ``u_length_check.slot_q[0]`` into the scan input of
``u_keygen.req_key[22]``, is unchanged. The new logic's own worst path runs from
``u_parser.chk_start`` through the length compare into ``flagged``, then the spare inverter
(38.0 ps) and the spare OAI21 (31.6 ps) into ``u_length_check.flagged_end_q``: +18.6 ps at SS
in the stage's report and in flat timing, where it is now the worst path in all eight
partitions. Release 1.2's worst flat path, +22.2 ps, ran from ``lkp_req_ready[0]`` into the
top's channel output registers. The stage reads that figure as the least setup
slack over the outputs of all 19 taken spares, and +56.5 ps as their least hold slack. No
spare flop is taken, so no taken flop's clock arrival is given.

Project checks
--------------

Both builds ran the project's checks beside the sign-off runs (``build/checks.log`` of the
clone), and every one passed:

=================================  ===========================================  ==========================================================================
Check                              Release 1.2 build                            ECO build
=================================  ===========================================  ==========================================================================
Cells and SLVT                     17 of 17 netlists, SLVT 0%                   8 of 8 netlists, SLVT 0%
Flat timing, SS setup / FF hold    +22.2 ps / +9.5 ps, both modes               +18.6 ps / +9.5 ps, both modes
Views against layouts, SS / FF     0.7 / 2.2 ps partition, 2.3 / 0.9 ps top     0.7 / 2.2 ps partition, 2.3 / 0.9 ps top
LEF and GDS against DEF            787 and 3,201 pins equal                     787 and 3,201 pins equal
Drop at the bumps                  1.484% VDD, 1.495% VSS                       1.484% VDD, 1.495% VSS, at the ECO'd partition's power
Scan shift                         every chain of both levels                   every chain of both levels
Four-state reset                   both levels                                  both levels
Spares                             both routed levels (``check-spares-LEVEL``)  19 taken in place, 261 free, 38.6 um of reach left (``check-spares-eco2``)
Top held to release 1.2            not applicable                               DEF and netlist equal (``check-top-unchanged``)
Gate-level bench in the simulator  96 of 96, synthesized and routed top         48 of 48, port 0 as the ECO's netlist
=================================  ===========================================  ==========================================================================

The rebuild of release 1.2 gave the same databases as the release build of d251222 held in
the project's checkout: the partition's DEF, netlist and synthesized netlist and the top's
DEF and netlist compared equal byte for byte, and so did the ECO's DEF and netlist and the
top of the ECO's build against those of run 93's build. The ECO's record rows for the
partition came out as run 96 wrote them.

