Runs 41 to 43: the IPv4 version check as an ECO
================================================

Release 1.1 adds the IPv4 version check of the interface. The patch (``eco/eco1_parser.patch``)
makes the parser take the IHL as zero behind a version other than 4, at each of the three L3
bases, so that the L4 decision, the IPv4 checksum and the length check all see a short IHL.
The ECO stage (``flow/eco_version_check.tcl``) builds the same function into the routed
partition of release 1.0: it finds the parser's readers of each IHL bit by tracing the
ingress beat register's output through buffers and inverters, keeps a reader whose fan-out
reaches only the IP length register, and stops on a reader that feeds both, or on a reader
outside the parser that reaches the parser's header registers. Each remaining net gets a
three-input mask with a decode of version 4. The stage only adds cells: every cell of
release 1.0 is locked while the legalizer places the new ones in free sites, the fillers
are taken out before and put back after, and only the touched nets are routed again.

The ECO changes base layers, because the release has no spare cells, so the partition's
GDS changes on every layer up to M6. It adds no register: the version sits in the byte of
the IHL, which the parser already registers, so the masks act before the IHL registers and
the scan chains stay those of release 1.0.

Trials of the stage (run 41)
----------------------------

Each trial ran the whole stage on the released database in about 10 s at 8 threads. The
slack is the stage's own, setup at SS on extracted wires, on the worst path through the
new cells. The released layout reads +4.8 ps there.

=====  ================================================================================  ==========
Trial  Structure                                                                         Slack
=====  ================================================================================  ==========
1      one AND4 decode a base at the middle of its inputs' loads, AND2 or OR2 masks      -71.1 ps
2      the AND4 decode beside its masks                                                  -53.5 ps
3      two-bit decode halves and three-input masks, halves fed from the nearest          -77.8 ps
       buffered net of each version bit
4      the halves at the version registers, bit 6 from the register's own inverter       -15.0 ps
5      bit 6 through an INVx1 of the ECO's own at the register                           +4.4 ps
6      AND2x2 and NAND2x1 halves in place of AND2x4 and NAND2x2                          +4.8 ps
7      an INVx2 for bit 6                                                                +17.1 ps
=====  ================================================================================  ==========

In trials 1 and 2 the decode drove all eight masks of a base, which lie in two groups up to
40 um apart, and its inputs hung on the version registers' output nets far from the
registers: the worst path took 135 ps in the register and 101 ps in the decode. Trial 3 fed
the halves from buffered nets near the parser, which already carry the extractors' loads and
arrive late (107 ps in one BUFx2). Placing the halves at the registers and giving each group
of masks its own halves left only the inversion of bit 6, whose own inverter in the ingress
unit drives a long buffer tree (76 ps). The last trial is the committed stage, with 40 cells:

=========================================  =====  ====================================================
Cells                                      Count  Place
=========================================  =====  ====================================================
IHL masks, AND3x1 or OR3x1                 23     beside the readers, 23 to 37 um east and 7 to 37 um north
Decode halves, AND2x2 or NAND2x1           14     beside the version registers, near the south edge
Inverters of version bit 6, INVx2          3      beside the version registers
=========================================  =====  ====================================================

The worst paths through the new cells, from the routed ECO with extracted wires:

::

   Startpoint: u_ingress.beat_data[22]$_DFF_P_    Endpoint: u_keygen.u_req_gate.u_icg    Corner: SS    17.13   slack (MET)
   Startpoint: u_ingress.beat_data[22]$_DFF_P_    Endpoint: u_keygen.complete_q[0]$_SDFF_PP0_    Corner: SS    42.66   slack (MET)
   Startpoint: u_ingress.beat_data[115]$_DFF_P_   Endpoint: u_parser.ihl_q[3]$_DFFE_PP_    Corner: FF    97.66   slack (MET)

The first of these had 93.3 ps at the reader ``u_parser._0534_`` before the ECO. The stage
touched 75 nets, and the router routed 83 again in all.

The version case
----------------

The ``layers`` run sends, on every port at line rate, IPv4 headers of versions 0, 5, 6 and 15
with a correct checksum and an IHL of 5, and a version 4 control, each untagged and behind
one and two tags, among good frames (``eco/eco1_bench.patch``). On the release RTL, with the
patched model and bench, the run fails from the first version frame on:

::

   layers: port 0, 12 frames with IP versions 0, 5, 6 and 15: 0 dropped, 0 stomped, 12 forwarded, 0 looked up without L4; 0 of 3 controls forwarded
   test-eco1-case: PASS the layers run fails on the release RTL from the version case on, with 40 errors printed and 96 of 96 frames of another IP version forwarded without tx_error

On the patched RTL every port drops its twelve version frames as IPv4 header errors (one of
them is stomped on port 5, as a late error may be), looks each of them up without L4, and
forwards its three controls, and all twelve runs pass (``make bench-eco1``).

Equivalence
-----------

``make eco-equiv-ctp_port`` proves the ECO's routed netlist equal to the patched RTL,
synthesized again from the patched copy with the release's script:

::

   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

Synthesis of the patched RTL gives 18,765 cells, 680 of them in the parser, where release
1.0 gave 18,962 and 674. The two netlists differ in every unit, since synthesis starts
afresh, so the ECO's bound on added cells is a tenth of the patched parser, 68 cells.

Sign-off on the working build (runs 42 and 43)
----------------------------------------------

Both ECO configurations were signed off and recorded on the build of the working tree.
Run 42 ran before the model and bench patches were in the patched copy, so its bench and
mutants are those of release 1.0 on the patched RTL, and it does not judge the version case.

::

   SIGNOFF PASS ctp_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (run 42, --record)
   PASS  frozen       5 of 5 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass clock_tree: 0 changes
   PASS  goals        4 of 4 items passed
           pass cells_moved: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass cells_added: 40 (at most 68)
   figures: cells_added=40 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=83

=====================================  ======================  ======================
Figure                                 Release 1.0 (run 37)    ECO (run 42)
=====================================  ======================  ======================
Setup slack at SS, func                +4.0 ps                 +5.3 ps
Hold slack at FF, func                 +5.0 ps                 +4.7 ps
Cells, placed                          23,027                  23,067
Power at TT on the workload            25.42 mW                25.43 mW
Wire length                            153,575 um              154,204 um
=====================================  ======================  ======================

Both worst paths are those of release 1.0 and start at a port (``rsp_verdict[88]`` to the
tracker for setup, ``cfg_max_len[8]`` to its register for hold). Neither passes a new cell,
and no run has shown why each moved by about a picosecond. Coverage on the patched RTL was
100% of 610 lines and 100% of 225 branches, and 28 of 30 mutants were caught, with survivors
7 and 19 of release 1.0. Mutant 28 of release 1.0 sits on a line that the patch changes, so
the patched RTL draws another mutant in its place.

The top (run 43) passed every check but two. Its slack, clocks, power and drop are those of
release 1.0 to the digit (setup +27.1 ps, hold +17.4 ps, 209.04 mW, drop within 2%), since
the ECO'd partition's views give the same arcs and insertion (256.7 ps mean at SS, as
before). The frozen check stopped before comparing anything:

::

   ERROR frozen       0 of 1 items passed, 15 s
           error run: frozen.start is the final layout itself
   ERROR goals        5 of 8 items passed
           error cells_moved: this run measured no figure cells_moved

Run 43 read the top's DEF through a link to the release's. The top's own ECO stage
(``flow/eco_top.tcl``) now times the released top with the ECO'd partition's views, stops on
a miss, and writes the top of release 1.1 as a file of its own. That DEF is the release's
byte for byte, and the command stops on it in the same way. A copy of the DEF with one comment
line added passed the command's frozen check with no change in any of the six kinds that the
table keeps (ports, pins, outline, netlist, placement, clock tree), so the command refuses a
start whose content equals the final layout, whatever the path. The top's frozen check and
its cell goals are listed in ``signoff/pending`` as faults of the command, and
``make check-top-unchanged`` holds the top's DEF and netlist to the release's in their place
(seen to fail on a copy with one cell moved by one site, ``make test-top-unchanged``).

Not checked
-----------

The ECO's stage, its equivalence and its sign-off rest on the SRAM macros' typical views,
as release 1.0 does. The gate-level bench of the project runs port 0 as the ECO's netlist and
the other seven partitions as the patched RTL. The stage's trials were judged on the flow's
own extraction at SS and FF; only the committed stage was signed off.
