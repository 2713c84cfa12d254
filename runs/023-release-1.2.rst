Runs 81 to 88: release 1.2
==========================

Release 1.2 is a new base of both levels: the RTL of record 020, which carries the IPv4
version check of release 1.1, laid out again on the outlines of release 1.0 with the spare
clusters of ``doc/floorplan.rst`` and the layout changes of record 022. Commit d251222 was
cloned afresh beside the project's checkout, with ``build`` linked to an empty folder, and
built with ``make signoff SIGNOFF_FLAGS=--record``. That laid both levels out from synthesis
to GDS, ran the sign-off command on the partition and then the top with ``--record``
(runs 81 and 82), and ran the project's checks beside them. The partition was then run with
``--release`` in the same clone (run 83). The clone sat beside the locked limits, so every
run checked the lock. The whole ``make signoff`` took 102 minutes, sharing the machine
with the rebuild of releases 1.0 and 1.1 (record 019).

Run 84, the top's ``--release``, was cut off without a verdict when the machine stopped,
and the build folder, which lay outside the clone, was lost with it. The same clone, its
``runs/signoff.csv`` reset to the commit's, was therefore built again with ``build``
linked to a new empty folder: ``make signoff SIGNOFF_FLAGS=--record`` (runs 85 and 86,
36 minutes), then ``--release`` on the partition and then the top (runs 87 and 88), against
the record that runs 85 and 86 wrote. That record was byte for byte the one that runs 81
and 82 had written, and every project check gave the same lines as in the first build, so
the figures below, taken from runs 81 and 82, are those of runs 85 and 86 too.

Verdicts
--------

::

   SIGNOFF PASS ctp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     (run 81, --record)
   SIGNOFF PASS cymbal_ctp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (run 82, --record)
   SIGNOFF PASS ctp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                     (run 83, --release)
   (run 84, cymbal_ctp --release: cut off with no verdict)
   SIGNOFF PASS ctp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     (run 85, --record)
   SIGNOFF PASS cymbal_ctp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (run 86, --record)
   SIGNOFF PASS ctp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                     (run 87, --release, record 18 of 18)
   SIGNOFF PASS cymbal_ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                         (run 88, --release, record 19 of 19)

Sign-off figures against release 1.0
------------------------------------

A metal-only change can only add wire, so a base should not give slack away. The
partition's worst setup path is, in both releases, an input port into its boundary
register, whose budget the top's wiring sets (``cfg_slots[39]`` in 1.2, ``rsp_verdict[88]``
in 1.0), and the 0.5 ps between them is the spread of the router's results. No spare and no
cell of the parser's version check lies on a worst path of either level. The top gives
10.3 ps of setup away against release 1.0, on the same worst paths: from ``lkp_req_ready``
into the channel output registers and their clock gates (``lkp_req_ready[0]`` into
``u_channel_out.g_channel[0].skid_count[1]`` at +16.8 ps, where release 1.0 had
``lkp_req_ready[1]`` into ``write_select[2]`` at +27.1 ps). These input paths depend on where
the top's registers stand against the partitions' (record 022). Hanging the spare flops on leaves won back
26.7 ps of the 34 ps that the spares' first layout lost there, and the rest lies within the
spread between layouts that runs 74 to 77 show. The top's clock skew and port skew (38.5 ps
and 21.7 ps, within the specification's 48 ps at port registers) are wider than in 1.0,
because each spare flop hangs on the nearest leaf wherever that ends, and the port
registers of ``u_cancel_merge`` sit farther from the mean. The slowest clock edge is at a
spare flop's pin (51.2 ps at TT, limit 60 ps).

=====================================  ======================  ======================  ======================  ======================
Figure                                 ``ctp_port`` 1.0        ``ctp_port`` 1.2        ``cymbal_ctp`` 1.0      ``cymbal_ctp`` 1.2
                                       (run 37)                (run 81)                (run 38)                (run 82)
=====================================  ======================  ======================  ======================  ======================
Setup slack at SS, func                +4.0 ps                 +3.5 ps                 +27.1 ps                +16.8 ps
Hold slack at FF, func                 +5.0 ps                 +9.1 ps                 +17.4 ps                +17.9 ps
Clock skew, port skew at SS            15.1 ps, 8.7 ps         14.2 ps, 8.5 ps         18.2 ps, 10.2 ps        38.5 ps, 21.7 ps
Power at TT on the workload            25.42 mW                25.42 mW                209.00 mW               209.19 mW
Static drop, worst rail                0.66%                   0.66%                   1.56%                   1.56%
Cells at synthesis                     18,959                  18,762                  15,470                  15,470
Cells placed                           23,027                  23,136, 280 spares      34,613                  35,918, 800 spares
Cell area                              3,257.6 um2             3,278.3 um2             4,869.4 um2             4,998.9 um2
Mutants, control                       27 of 30, 20 of 20      28 of 30, 20 of 20      28 of 30, 20 of 20      28 of 30, 20 of 20
Coverage, lines and branches           100%, 100%              100%, 100%              100%, 100%              100%, 100%
Gate-level bench                       24 of 24                24 of 24                24 of 24                24 of 24
=====================================  ======================  ======================  ======================  ======================

The spares add 280 cells and 32.7 um2 to the partition, 1.0% of its cell area, and 800 cells
and 93.3 um2 to the top. They do not switch, so the power and the drop are those of release
1.0 within the workload's spread. The partition's survivors are 7 and 19, which ``make
survivors`` proves unobservable (record 020).

Project's checks on the same build
----------------------------------

Every check passed, in both builds (runs 81 and 82, runs 85 and 86), with the same lines:

::

   check_cells: PASS 17 of 17 netlists pass
   flat_timing: PASS slow corner, func mode with parasitics, setup 22.2 ps, hold 33.4 ps
   flat_timing: PASS fast corner, func mode with parasitics, setup 200.5 ps, hold 9.5 ps
   check-flat-timing: PASS every corner and mode
   check-views: PASS every level and corner within 3.0 ps
   check-lef-gds: PASS both levels
   ir_bumps: PASS VDD 10.39 mV (1.484%), VSS 10.46 mV (1.495%), 260.1 mW, limit 2.0%
   scan_shift: PASS ctp_port 6_final.v, every chain shifts its pattern
   scan_shift: PASS cymbal_ctp 7_eco.v, every chain shifts its pattern
   reset_xcheck: PASS ctp_port ctp_port.v, every control output is known from E+3 on
   reset_xcheck: PASS cymbal_ctp cymbal_ctp.v, every control output is known from E+3 on
   check_floorplan: PASS ctp_port, 40 checks
   check_floorplan: PASS cymbal_ctp, 65 checks
   check_floorplan: PASS spare reach: 22856 cells, the farthest 22.1 um from a complete cluster (port_buffer4505), limit 25.0 um
   check_floorplan: PASS spare reach: 34002 cells, the farthest 21.8 um from a complete cluster (hold7305), limit 25.0 um
   gatesim-top: PASS synth, 48 of 48 runs
   gatesim-top: PASS final, 48 of 48 runs

The spare checks on the routed layouts (``check-spares-LEVEL``) found every spare where the
spare stage put it, its inputs on its own tie cells, its outputs open, each spare flop on a
leaf of the tree and on no chain: 280 spares in 14 clusters at the partition, 1.2% of its
cells and 1.0% of its cell area, and 800 in 40 clusters at the top, 2.2% and 1.9%.

``make survivors`` passed on the clone's RTL in both builds (both proofs hold, both controls fail), and the
version case of the ``layers`` run passed in both levels' bench, on their synthesized and
routed netlists in sign-off's gate-level check and in the top's gate-level run of the
simulator.

Not checked
-----------

The views were compared at SS for setup and FF for hold only, in the functional mode. The
SRAM macros have a typical view and no layout, so every figure through them is an estimate.
No metal-only ECO was made on the new base: the spare plan's claim that a change of about 40
gates and two flops fits in the clusters within 50 um rests on the counts in the floorplan
document, not on a run.
