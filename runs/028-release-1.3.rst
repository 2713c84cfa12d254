Runs 117 to 128: release 1.3
============================

Release 1.3 is the 1.172 GHz grade: both levels laid out again at 853 ps (records 026 and
027), and the one layout signed off at 853 ps and at 960 ps.

The first release build
-----------------------

Commit 0efe60c was cloned afresh and built with ``make signoff SIGNOFF_FLAGS=--record``. The
partition passed at 853 ps (run 117, ``ctp_port_fast``: 28 passed, setup +12.7 ps, hold
+9.2 ps). The top failed one item of one check (run 118, ``cymbal_ctp_fast``): the clock slew
at TT was 61.8 ps against 60 at ``spare_00_SDFHx1_0/CLK``, in both modes, and every other
check passed. The machine stopped during the 960 ps runs, and that build was not kept.

The tree stage hangs each spare flop on the nearest leaf buffer. At the band's west end, where
the top has few registers, two leaves reached along the band to six spare flops each, up to
118 um away, and the slew at TT read, in the flow on the routed top::

   spare_00_SDFHx1_0  clkbuf_leaf_35  BUFx8   24 sinks  115.5 um  62.2 ps
   spare_01_SDFHx1_0  clkbuf_leaf_35  BUFx8   24 sinks   92.0 um  61.3 ps
   spare_02_SDFHx1_0  clkbuf_leaf_35  BUFx8   24 sinks   68.6 um  59.0 ps
   spare_20_SDFHx1_0  clkbuf_leaf_34  BUFx6f  23 sinks  117.5 um  61.8 ps
   spare_21_SDFHx1_0  clkbuf_leaf_34  BUFx6f  23 sinks   94.0 um  61.0 ps
   spare_22_SDFHx1_0  clkbuf_leaf_34  BUFx6f  23 sinks   70.6 um  58.9 ps

with every other spare flop at 50.1 ps or less. Run 119 (926af26) gave every spare flop a
buffer of its own beside it in the top's ECO stage, fed from the net above its leaf. That
rerouted 40 nets of the tree above the leaves, and the stage ended 16.8 ps short of setup
(TNS -201.8 ps) on the lookup inputs into the response router, whose capture clocks had
moved. Run 120 (34acbd8) moves only the spare flops farther than 60 um from their leaf onto
a ``BUFx12f`` beside that leaf, fed from the leaf's own net, so no net above a leaf changes:
six flops on two buffers. The stage then ended at setup +13.1 ps and hold +11.9 ps, as the
layout of record 027 did (+12.9 ps, +11.9 ps), and the sign-off command's timing checks on
that layout (``--only timing``) passed, with 49.5 ps of clock slew at TT at
``spare_39_SDFHx1_0/CLK``. This is review row R13-8.

The six moved flops now take their edge through one more buffer: at SS they are clocked
565 to 575 ps after the clock port, against 538 ps for the latest other register and a mean
of 475 ps, which sets the top's clock skew figure at 69.3 ps (38.6 ps in run 118). They have
no timed path; an ECO that takes one of them must time it with that arrival.

The release build
-----------------

Commit 34acbd8 was cloned afresh beside the project's checkout, with ``build`` linked to an
empty folder, and built with ``make signoff SIGNOFF_FLAGS=--record``. That laid both levels
out once for 853 ps, ran the sign-off command on ``ctp_port_fast``, ``cymbal_ctp_fast``,
``ctp_port`` and ``cymbal_ctp`` one at a time with the project's checks beside them, and then
the top's drop at the bumps from the partition's power in the record (runs 121 to 124). The
four configurations were then run with ``--release`` in the same clone (runs 125 to 128). The
clone sat beside the locked limits, so every run checked the lock. The whole ``make signoff``
took 119 minutes, sharing the machine with a CI run; the tools replayed the layout stages whose inputs they had seen.

Verdicts
--------

::

   SIGNOFF PASS ctp_port_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     (run 121, --record)
   SIGNOFF PASS cymbal_ctp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (run 122, --record)
   SIGNOFF PASS ctp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record          (run 123, --record)
   SIGNOFF PASS cymbal_ctp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record                (run 124, --record)
   SIGNOFF PASS ctp_port_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults             (run 125, --release, record 18 of 18)
   SIGNOFF PASS cymbal_ctp_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (run 126, --release, record 19 of 19)
   SIGNOFF PASS ctp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                  (run 127, --release, record 18 of 18)
   SIGNOFF PASS cymbal_ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                        (run 128, --release, record 19 of 19)

The ``--record`` runs wrote the rows of all four configurations to ``runs/signoff.csv``, which
the release commit carries, and each ``--release`` run passed its ``record`` check against
them (the four ``--release`` runs took 13, 36, 14 and 38 minutes); the top's drop check reads the partition's power from the
``ctp_port_fast`` rows.

Against release 1.2.1
---------------------

=========================================  ======================  ======================  ======================
Figure                                     Release 1.2.1 (960 ps)  1.3 at 853 ps           1.3 at 960 ps
=========================================  ======================  ======================  ======================
Partition setup, func, SS                  +3.0 ps (run 99)        +12.7 ps (run 121)      +52.7 ps (run 123)
Partition hold, func, FF                   +9.1 ps (run 99)        +9.2 ps (run 121)       +9.2 ps (run 123)
Top setup, func, SS                        +16.8 ps (run 100)      +18.2 ps (run 122)      +88.2 ps (run 124)
Top hold, func, FF                         +17.9 ps (run 100)      +11.8 ps (run 122)      +11.8 ps (run 124)
Flat timing setup, SS, both modes          +18.6 ps                +15.6 ps                +85.7 ps
Flat timing hold, FF, both modes           +9.5 ps                 +9.4 ps                 +9.4 ps
Port skew at SS, partition and top         8.4 ps, 21.7 ps         7.2 ps, 22.6 ps         7.2 ps, 22.6 ps
Partition power, TT, workload              25.42 mW                28.60 mW                25.48 mW
Macro power, TT, workload                  209.2 mW                236.7 mW                210.8 mW
Partition drop, VDD and VSS                0.66%, 0.57%            0.75%, 0.64%            0.66%, 0.57%
Top drop, VDD and VSS                      1.52%, 1.56%            1.71%, 1.75%            1.52%, 1.56%
Drop at the bumps, project's check         1.484%, 1.495%          1.635%, 1.744%          not run
Cells at synthesis, partition and top      18,830, 15,470          18,988, 16,756          the same layout
Cells placed, partition and top            23,136, 35,918          22,907, 39,732          the same layout
SLVT, partition and top, routed            0%, 0%                  9.4%, 19.0%             the same layout
Mutants, partition and top                 28 of 30, 28 of 30      27 of 30, 28 of 30      28 of 30, 28 of 30
Port rate, 64-byte frames                  100,000 Mbps            112,543 Mbps            100,000 Mbps
Lookup and release latency                 8 and 5 cycles          8 and 5 cycles          8 and 5 cycles
=========================================  ======================  ======================  ======================

At 853 ps the partition's worst setup path is an input port into its boundary register,
``cfg_slots[84]`` into ``cfg_slots_q[84]``, set by its port budget, as in release 1.2.1
(``cfg_slots[39]``, +3.0 ps at 960 ps). Its worst hold path runs from ``u_keygen.req_key[48]``
into the scan input of ``req_key[17]`` at FF. The top's worst setup path is
``lkp_rsp_verdict[27]`` into a spare entry of the response router
(``u_response_router.g_channel[0].spare[27]``), +18.2 ps, and its worst hold path is in the
scan chain through the configuration registers (``cfg_max_len[13]`` into the scan input of
``cfg_max_len[10]``), +11.8 ps at FF. The partitions' clock pins read a minimum-period slack
of +0.003 ps at SS at the top: the partition's view gives its clock pin a minimum period of
852.997 ps, within 0.003 ps of the period that the view was written at, not a path; at
960 ps the same pins read +107.0 ps.

At 960 ps the partition's worst paths are the same as at 853 ps, +52.7 ps and +9.2 ps, and
the top's worst setup path is ``scan_in[12]`` into the scan input of a channel output entry
in the functional mode, +88.2 ps, against the 480 ps budget that the 960 ps constraints give
the scan inputs; its worst hold path is that of 853 ps.

The macro's power rose from 209.2 mW to 236.7 mW (13%). Of it, the eight partitions take
228.8 mW, 28.60 mW each, of which 23.36 mW is the partition's three SRAM macros at the
grade's macro power, and the top's own cells take 7.9 mW (5.8 mW in release 1.2.1). The
workload at 853 ps offers 112.5 Gb/s a port, so these figures are upper estimates for line
rate.

Project checks
--------------

Every check of ``make signoff`` passed (``build/checks.log`` of the clone):

=================================  ==========================================================================
Check                              Result
=================================  ==========================================================================
Cells and SLVT                     17 of 17 netlists; SLVT 3.3% and 0.4% at synthesis, 9.4% and 19.0% routed
Flat timing, 853 ps                setup +15.6 ps at SS, hold +9.4 ps at FF, both modes
Flat timing, 960 ps                setup +85.7 ps at SS, hold +9.4 ps at FF, both modes
Views against layouts, SS / FF     0.9 / 2.8 ps partition, 2.4 / 0.8 ps top, within 3.0 ps
LEF and GDS against DEF            787 and 3,201 pins equal
Drop at the bumps                  1.635% VDD, 1.744% VSS, limit 2%
Scan shift                         every chain of both levels
Four-state reset                   both levels
Floorplan and spares               both placed and both routed levels, reach 22.1 um (partition) and 21.8 um (top)
Gate-level bench in the simulator  48 of 48 on the synthesized top, 48 of 48 on the routed top
=================================  ==========================================================================

``make survivors`` passed in a clone of the same build inputs (both proofs hold and both
controls fail).

Mutants
-------

The new RTL gives the partition a new draw. Mutants 7 (the holding buffer's write clock
inverted) and 19 (the stomp flag's lost reset) survive as in earlier draws and are proven
unobservable (``make survivors``). Mutant 28 is new: the term that keeps the final-checks flag
of tracker entry 15 is stuck at 1, so that entry reads its frame's checks as final from the
first beat, and the egress may send a beat that can carry FCS bytes before the checks are
known. The locked bench meets this only in its late-short-end case, where the egress catches
up with the frame; that case runs eight frames a port, which in the ``errors`` run do not reach
entry 15 of port 0. ``make test-final-flag`` runs the same case five times, through all 32
entries, with the bench's own top and scoreboard: it passes on the RTL, and on the RTL with the
mutant the scoreboard fails the 15th frame of every port ("left as forward ..., allowed: drop
stomp") before one of the tracker's own assertions stops the run. With a no-op patch in place
of the mutant's the target fails. The locked bench cannot take the case, so mutant 28 still
counts as a survivor in the 853 ps score (27 of 30, at least 26 required). The 960 ps runs
draw the same mutants, and there the locked bench's ``fabric_reset`` run catches mutant 28
(run 123, 28 of 30); why that run reaches it only at the slower clock was not examined. At the top,
survivors 16 and 23 are those of every release since 1.0.

Not checked
-----------

The layout of run 120 and the release build are the same layout, since the tools replay a
stage whose inputs are unchanged; the DEFs were not compared byte for byte. The drop at the
bumps was run on the 853 ps record only.
