Runs 56 to 61: the RTL of release 1.2
=====================================

Release 1.2 takes the IPv4 version check of release 1.1 into the ordinary sources. The
parser reads the IHL as zero behind a version other than 4 at each of the three L3 bases,
the reference model does the same, and the version case is part of the ``layers`` run. The
lines are those of the three patches of release 1.1 (record 016), so the function at the
ports is that of release 1.1. The patches, the ECO's make rules, its stage scripts, its
design descriptions, its sign-off configurations and its rows of ``runs/signoff.csv`` are
gone. The top keeps its own ``7_eco`` stage, which is the timing ECO of its routed layout.

Every run below was made on the branch's working tree, whose RTL, model and bench are those
of commit 93c1577. No layout was built, so the run table gives no timing for these runs.

Bench
-----

``make bench`` passes all twelve runs. In the ``layers`` run every port drops its twelve
frames of IP versions 0, 5, 6 and 15 as IPv4 header errors, looks each of them up without
L4 fields, and forwards its three version-4 controls. On port 5 one of them is stomped, as
a late error may be:

::

   layers: port 0, 12 frames with IP versions 0, 5, 6 and 15: 12 dropped, 0 stomped, 0 forwarded, 12 looked up without L4; 3 of 3 controls forwarded
   layers: port 5, 12 frames with IP versions 0, 5, 6 and 15: 11 dropped, 1 stomped, 0 forwarded, 12 looked up without L4; 3 of 3 controls forwarded
   12 passed, 0 failed

To see the case catch a parser without the check, the same bench was built with the
parser of release 1.0 in a copy of ``rtl/`` (``git show 66b635c:rtl/ctp_parser.sv``,
``make bench BENCH_RTL=...``). Eleven runs passed and ``layers`` failed, with its first error
nine edges after the version case began and 40 errors in all:

::

   [edge 3962] layers: IPv4 versions 0, 5, 6 and 15 and a version-4 control behind 0, 1 and 2 tags, back to back with good frames on every port
   ERROR [lookup] edge 3971: request tag a6 from port 5 matches no frame that may issue one
   layers: port 0, 12 frames with IP versions 0, 5, 6 and 15: 0 dropped, 0 stomped, 12 forwarded, 0 looked up without L4; 0 of 3 controls forwarded
   11 passed, 1 failed

Every port forwarded its twelve frames of another version without ``tx_error``, 96 of 96,
as ``make test-eco1-case`` found in release 1.1. This check is not a make target.

Function checks of the sign-off command
---------------------------------------

====  ===========  =================================  =========================================================
Run   Level        ``--only``                         Result
====  ===========  =================================  =========================================================
56    ctp_port     ``lock,design``                    PASS, 2 of 2 and 14 of 14 items
57    cymbal_ctp   ``lock,design``                    PASS, 2 of 2 and 14 of 14 items
58    ctp_port     ``design,bench,coverage``          PASS, bench 15 of 15 items, 100% of 610 lines and of
                                                      225 branches
59    cymbal_ctp   ``design,bench,coverage``          PASS, bench 16 of 16 items, 100% of 1,034 lines and of
                                                      368 branches
60    ctp_port     ``mutants``                        PASS, 28 of 30 (93.3%), 20 of 20 in control, 238 s
61    cymbal_ctp   ``mutants``                        PASS, 28 of 30 (93.3%), 20 of 20 in control, 697 s
====  ===========  =================================  =========================================================

Runs 58 and 59 measured a port rate of 100,000 Mbps, no lost frame, a lookup latency of 8
cycles and a release latency of 5 cycles. Coverage needed no exclusion.

Mutants
-------

=====================================  ==========================  ==========================
Figure                                 Release 1.1 (runs 46, 47)   Release 1.2 (runs 60, 61)
=====================================  ==========================  ==========================
Partition, caught                      28 of 30, 20 of 20          28 of 30, 20 of 20
Partition, survivors                   7, 19                       7, 19
Top, caught                            28 of 30, 20 of 20          28 of 30, 20 of 20
Top, survivors                         16, 23                      16, 23
=====================================  ==========================  ==========================

The partition's RTL is that of the patched copy of release 1.1, and its draw gives the same
score and survivors. Mutant 28 of release 1.0, bit 1 of the parser's first-beat header end
stuck at 1, sat on a line that the version check changed and is not drawn again. Run 60 set aside mutant 11 (the test pin of a clock gate) by the
command's rule, and proved mutant 1 equivalent. The survivors are these:

::

   survivor 7 (all): rtl/ctp_sram_128x64.sv:13: ... inverted at pin wclk of u_holdbuf.g_half[1].u_sram.u_macro
   survivor 19 (all): rtl/ctp_egress.sv:283: ... rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_egress.send_stomp_last
   survivor 16 (all): rtl/ctp_length_check.sv:185: '!(flagged_q && !chk_start)' inverted, in the logic of u_port7.u_length_check.error_valid_q
   survivor 23 (all): rtl/cymbal_ctp.sv:497: u_reset.core_rst_n stuck at 1 as the condition of 'if (!core_rst_n) begin', in the logic of cfg_enable

Survivors 7 and 19 are the mutants of release 1.0 on the same lines, and the RTL of the
holding buffer and the egress has not changed since. Their bench phases (record 017) are in
the ``single`` and ``core_reset`` runs and still run. ``make survivors`` proves both
unobservable at the unit's outputs toward the ports, and both controls fail:

::

   survivors: holdbuf proof PASS in 9 s, control FAIL
   survivors: egress proof PASS in 26 s, control FAIL
   survivors: PASS every proof holds and every control fails

The proof of the parser's mutant no longer applied to the parser, and with that mutant no
longer drawn it was retired with its patch and miter. Its bench phase, the IPv4 headers of
every IHL in the ``errors`` run, stays in the bench.

The top's survivors 16 and 23 survive again, for the reasons of release 1.0. Mutant 16
makes an early error known later, and the interface leaves that timing to the block. Mutant
23 differs only after a core reset shorter than the 16 cycles that the interface asks for.
Neither got a new test or a proof in these runs.

Synthesis and equivalence
-------------------------

``make synth-counts equiv-synth-ctp_port`` gave 18,762 logic cells at the partition beside
its three macros, 680 of them in the parser, as the patched synthesis of release 1.1 did
(record 016), and 15,470 at the top beside its eight partitions. The top's RTL is that of
release 1.1, and its synthesis from the sources of ``main`` gives the same count. The
equivalence check proved the partition's netlist equal to its RTL.

``make ci-flow ci-equiv ci-early ci-scripts CI_THREADS=4``, the rest of ``make ci``, passed
in 3.9 minutes. It placed the partition (WNS +38.4 ps at SS by the placement stage's own
estimate, 55.7% utilization), passed the floorplan check and both fault cases, proved the
placed netlist equal to the RTL, passed the early sign-off of both levels, and passed the
cell, scan shift and four-state reset checks with their failing cases.

Not run
-------

No routed layout, gate-level bench or whole sign-off was run, and ``make ci`` was not run
as one command. Its ``ci-signoff`` checks were run as runs 56 to 61, and ``make -n`` reads
the targets ``all``, ``ci``, ``signoff`` and ``views`` without a missing rule. The ``record``
figures of ``runs/signoff.csv`` are those of release 1.0, so the partition's
``synth_cells`` there (18,959) already differs from the 18,762 above.
