Runs 35 and 36: views against their layouts
============================================

The hand-off views of both levels were checked against the routed layouts they were written
from. The first build, run 35's first trial (the scripts of 039ebd5 with the first scan segments), is the routed partition (``6_final``) and the ECO'd top (``7_eco``, whose
database has SHA-256 ``89b2255c``), with views stamped with ``flow/abstract.tcl`` of commit
039ebd5. ``make check-views`` confirms from each level's stamp that its views were written
from the database as it stands.

Timing
------

``make check-views`` times each level twice at each corner, once on its routed netlist with
its SPEF and once on its Liberty view and LEF, and compares the worst slack at every port.
The top's netlist session links the eight partitions as their own netlists with their own
SPEF. Both sessions take the same constraints: ``clk_core`` at 960 ps, propagated, input
and output delays of 0 on the compared ports, ``BUFx4_ASAP7_75t_R`` driving the inputs,
10 fF on the outputs, ``scan_en`` held at 0, and the functional mode's derates (5% on cells
and nets, 10% on the macros). Setup is compared at SS and hold at FF. The partition's every
signal port but ``scan_en`` is compared, and the top's ``lkp_``, ``tx_`` and ``mac_`` ports.
A third session at the top times its routed netlist with the partitions as their views,
which splits a difference at the top into the partitions' share and the top view's own.

The views hold the derate in their setup and hold arcs but not in their clock-to-output
arcs. With the view sessions run without the derate (``make check-views
VIEW_DERATE_VIEW=0``), the partition's outputs read up to 24.4 ps better through the view
at SS and 12.4 ps at FF, and the top's 39.4 ps and 22.8 ps. No input moved by more than
1.3 ps, and the inputs agree with the derated layout either way, so their arcs already hold
the derate. A top that derates its cells as the partition does therefore times both kinds
of arc as the layout does, and the check derates the view sessions.

The check fails at both levels and both corners:

::

   view_timing: FAIL ctp_port at SS, setup, view against layout, largest difference 6.2 ps against 3.0 ps
   view_timing: FAIL ctp_port at FF, hold, view against layout, largest difference 4.0 ps against 3.0 ps
   view_timing: FAIL cymbal_ctp at SS, setup, view against layout, largest difference 6.0 ps against 3.0 ps
   view_timing: FAIL cymbal_ctp at FF, hold, view against layout, largest difference 3.2 ps against 3.0 ps
   check-views: FAIL 4 of the stamps, sessions and comparisons

A negative difference means the view reads less slack than the layout.

==========  ===========  ==========  ==========  ==========  ========================
Level       Corner       Group       Ports       Largest     Worst port
==========  ===========  ==========  ==========  ==========  ========================
ctp_port    SS, setup    ``mac_``    136         -6.2 ps     ``mac_start``
ctp_port    SS, setup    ``cfg_``    143         -5.0 ps     ``cfg_slots[53]``
ctp_port    SS, setup    others      504         -0.8 ps     ``scan_in[1]``
ctp_port    FF, hold     ``mac_``    136         +4.0 ps     ``mac_start``
ctp_port    FF, hold     ``cfg_``    143         +4.0 ps     ``cfg_slots[53]``
ctp_port    FF, hold     others      504         -1.5 ps     ``cancel_slot[2]``
cymbal_ctp  SS, setup    ``lkp_``    534         -4.0 ps     ``lkp_rsp_verdict[25]``
cymbal_ctp  SS, setup    ``mac_``    1088        -4.7 ps     ``mac_start[6]``
cymbal_ctp  SS, setup    ``tx_``     1448        -6.0 ps     ``tx_data[411]``
cymbal_ctp  FF, hold     ``lkp_``    534         +3.0 ps     ``lkp_rsp_verdict[25]``
cymbal_ctp  FF, hold     ``mac_``    1088        -3.1 ps     ``mac_valid[7]``
cymbal_ctp  FF, hold     ``tx_``     1448        +3.2 ps     ``tx_data[948]``
==========  ===========  ==========  ==========  ==========  ========================

At the partition, 5 ports differ by more than 3 ps at each corner. At the top, 1,458 ports
do at SS and 41 at FF. The top's shares split as follows:

==========  ==========  ========================  ========================
Corner      Group       Partition views           Top view's own
==========  ==========  ========================  ========================
SS, setup   ``lkp_``    +0.0 ps                   -4.0 ps
SS, setup   ``mac_``    -4.6 ps                   -0.2 ps
SS, setup   ``tx_``     -4.8 ps                   -1.4 ps
FF, hold    ``lkp_``    +0.0 ps                   +3.0 ps
FF, hold    ``mac_``    -3.1 ps                   +0.1 ps
FF, hold    ``tx_``     +3.3 ps                   -0.4 ps
==========  ==========  ========================  ========================

Cause
-----

Every difference over 3 ps is timed through a pin whose wire inside the level runs far to
its first cell. A Liberty view gives that load as one capacitance at the pin, and the
driver outside sees it whole, while in the layout the wire's resistance hides part of it.
The driver is then slower through the view, which reads less setup slack and more hold
slack. At the partition, the 222 ports whose nets sum under 150 ohm of wire agree within
0.3 ps at SS and 0.1 ps at FF. The five ports over 3 ps have 8.5 to 13.5 fF behind 1,480 to
2,100 ohm, and each leads to a hold buffer (``hold3361``, ``hold1845`` to ``hold1847`` and
``hold2276``) that the repairs placed far from the pin. At ``mac_start`` the driving buffer
takes 17.84 ps in the layout and 22.83 ps through the view at SS, and 5.51 ps and 9.56 ps
at FF. The top's ``lkp_rsp_verdict[25]`` (9.6 fF behind 1,499 ohm) shows the same, 14.82 ps
against 18.72 ps at SS and 4.67 ps against 7.78 ps at FF.

The top's ``tx_`` and ``mac_`` shares come from the partition's clock pin. Its net holds
8.6 fF behind 1,372 ohm up to the root buffer ``clkbuf_0_clk_core``, and the view gives the
pin 10.8 fF. The top's delay buffer at the pin is slower through the view, so every
partition register is clocked about 3.3 ps later than in the flat layout:

::

   flat    37.90  275.88 ^ partition_clock_delay_8/Y (BUFx4f_ASAP7_75t_R)     SS, tx_data[411]
   views   41.30  279.28 ^ partition_clock_delay_8/Y (BUFx4f_ASAP7_75t_R)
   flat    21.72  136.98 ^ partition_clock_delay_7/Y (BUFx2_ASAP7_75t_R)      FF, tx_data[948]
   views   24.87  140.14 ^ partition_clock_delay_7/Y (BUFx2_ASAP7_75t_R)

Sign-off's timing of the top reads the partitions through these views. It therefore sees
the partitions' outputs about 5 ps worse for setup at SS and 3 ps better for hold at FF than
the layout does, and their inputs 3 ps worse for hold at FF. The top's clock tree stage,
which times the partitions through the same views, balances them to a latency about 3 ps
later than the layout's.

No fault was found in ``flow/abstract.tcl`` or the SDC. The views are written one corner a
session, without driving cells, and the derates fall where the top applies them. The fix
belongs to the layout:

- The routing stage buffers only the inputs that drive logic directly, and leaves an input
  whose first cell is a buffer as it is, however far away. Buffering each input at its pin
  whenever its first cell is more than a few microns away would leave one buffer's input
  as the pin's load.
- A clock buffer placed at the partition's clock pin ahead of the tree would do the same
  for ``clk_core``.

The tolerance of 3 ps stays under half the 8 ps hold uncertainty, the only margin that the
top keeps against an error in a partition's view. The ports with short nets show that the
views' arcs themselves stay well inside it.

``make test-views`` slows the partition's ``tx_valid`` output by 20 ps in a copy of its SS
view, and the check then fails first at that port:

::

   view_timing: worst port tx_valid: layout 530.2 ps, view 509.2 ps, difference -21.1 ps
   test-views: PASS the slow arc at tx_valid failed

After the fix
-------------

The routing stage now buffers, at its pin, every input whose loads lie more than 10 um
away (208 at the partition, 152 at the top), and the tree stage puts a
``BUFx12f_ASAP7_75t_R`` at every clock pin ahead of the tree (commit c0ae859, run 36). The
partition's registers then sit 256.7 ps behind its pin at SS, where they sat 231.4 ps, and
the top balances to that. Both levels pass:

::

   view_timing: PASS ctp_port at SS, setup, view against layout, 783 ports within 3.0 ps, largest difference 0.5 ps
   view_timing: PASS ctp_port at FF, hold, view against layout, 783 ports within 3.0 ps, largest difference 1.7 ps
   view_timing: PASS cymbal_ctp at SS, setup, view against layout, 3070 ports within 3.0 ps, largest difference 2.4 ps
   view_timing: PASS cymbal_ctp at FF, hold, view against layout, 3070 ports within 3.0 ps, largest difference 0.7 ps
   check-views: PASS every level and corner within 3.0 ps

====================  ==================  ==================
Largest difference    Run 35, first       Run 36 (c0ae859)
====================  ==================  ==================
ctp_port, SS setup    6.2 ps              0.5 ps
ctp_port, FF hold     4.0 ps              1.7 ps
cymbal_ctp, SS setup  6.0 ps              2.4 ps
cymbal_ctp, FF hold   3.2 ps              0.7 ps
====================  ==================  ==================

LEF and GDS
-----------

``make check-lef-gds`` compares each level's LEF with its routed DEF, pin by pin (names,
directions, uses, layers, shapes and the die edges they touch), and looks up every cell
master that the DEF places in the level's GDS, the partition's masters too at the top. Both
levels pass, with only the register-file macros without layout:

::

   lef_gds: cymbal_ctp: every pin of the DEF has the same shapes, layers and sides in the LEF
   lef_gds: cymbal_ctp: 158 masters with layout in the GDS, 2 without, as expected: fakeregfile_128x64 fakeregfile_32x46
   lef_gds: PASS ctp_port: 787 pins equal in LEF and DEF, 136 masters accounted for in the GDS
   lef_gds: PASS cymbal_ctp: 3201 pins equal in LEF and DEF, 160 masters accounted for in the GDS

The partition's signal pins lie on M3 and M5 at the north and south edges, and its supply
pins are the 46 M6 straps. The top's signal pins lie on M3 to M7 on all four edges, and its
supply pins are the 47 M9 straps. ``make test-lef-gds`` moves ``mac_valid`` from M5 to M4,
leaves ``tx_valid`` out of the LEF and empties ``TAPCELL_ASAP7_75t_R`` in a copy of the
GDS, and the check fails on all three.

Not checked
-----------

The typical views, setup at FF, hold at SS and the shift mode were not compared. At the
top, the ``ahb_``, ``rst_`` and ``scan_`` ports and the fabric clock were left out. The
LEF's obstructions were not compared with the routed layers, the GDS's shapes were not
compared with the DEF beyond the cell masters, and the copies in ``build/handoff`` were not
compared with the files they were copied from.
