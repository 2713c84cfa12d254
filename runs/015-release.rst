Runs 37 to 40: release 1.0
==========================

Commit 66b635c was cloned afresh and built into an empty build folder with ``make signoff``,
which rebuilt both levels to GDS, ran the project's own checks and called the sign-off
command on each level. The command refused those calls, since they asked for
``--release`` and ``--record`` in one run:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Each level was therefore signed off twice on the same build: ``signoff run --record``
(runs 37 and 38), which writes ``runs/signoff.csv``, and then ``signoff run --release``
(runs 39 and 40), which applies the release bars and compares its figures with that record.
The build took 36 minutes with the project's checks on the shared machine, and it repeated
the layouts of run 36: the partition routed at +4.8 ps and +7.3 ps, the top left the ECO at
+26.9 ps and +16.4 ps.

Verdicts
--------

::

   SIGNOFF PASS ctp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record        (run 37, --record)
   SIGNOFF PASS cymbal_ctp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (run 38, --record)
   SIGNOFF PASS ctp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                (run 39, --release)
   SIGNOFF PASS cymbal_ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (run 40, --release)

In the release runs the check ``record`` compared every figure with the record of runs 37
and 38 and passed (18 of 18 items at the partition, 19 of 19 at the top).

Sign-off figures
----------------

=====================================  ==========================  ==========================
Figure                                 ``ctp_port`` (run 37)       ``cymbal_ctp`` (run 38)
=====================================  ==========================  ==========================
Setup slack at SS, func                +4.0 ps                     +27.1 ps
Hold slack at FF, func                 +5.0 ps                     +17.4 ps
Clock skew, port skew at SS            15.1 ps, 8.7 ps             18.2 ps, 8.3 ps (10.2 ps fabric)
Clock latency at SS                    258.9 ps                    499.1 ps
Power at TT on the workload            25.4 mW                     209 mW, 203.4 mW of it in partitions
Static drop, VDD and VSS               0.66%, 0.57% (limit 1%)     1.52%, 1.56% (limit 2%)
Cells at synthesis, placed             18,959, 23,027              15,470, 34,613
Die area                               6,765 um2 (at most 6,766)   80,866 um2 (at most 80,866)
Gate-level bench                       24 of 24                    24 of 24
Coverage, lines and branches           100%, 100%                  100%, 100%
Mutants, control                       27 of 30, 20 of 20          28 of 30, 20 of 20
Router violations, DRC markers         0, 0                        0, 0
=====================================  ==========================  ==========================

The top's drop is fed at the 96 points per rail of ``power.sources`` and takes each
partition at the 25.42 mW of its own run:

::

   PASS  ir           2 of 2 items passed
           pass drop/VDD: 1.516 % (at most 2), 10.6 mV at u_port3 (205.704, 65.3)
           pass drop/VSS: 1.5597 % (at most 2), 10.9 mV at u_port1 (89.64, 62.6)
   PASS  power        4 of 4 items passed
           pass total: 209 mW on the run test=workload, mode func, corner TT
           note: each ctp_port counts with the 25.42 mW of its own run
   PASS  slack        36 of 36 items passed
           pass setup/func/SS: 0.027095 ns (at least 0), lkp_req_ready[1] to u_channel_out.g_channel[1].write_select[2]$_DFFE_PP_/D
           pass hold/func/FF: 0.017351 ns (at least 0), u_request_lanes.g_lane[1].centre_entry[0]$_DFF_P_/QN to u_request_lanes.g_lane[1].centre_entry[156]$_DFF_P_/SI
   PASS  levels       ctp_port build/signoff/ctp_port/report.json says PASS

The surviving mutants are 7, 19 and 28 at the partition (a holding-buffer macro's write
clock, the reset of the stomp flag, one header-end bit of the parser) and 16 and 23 at the
top (the length check's early-error flag, the reset of the configuration stage).

Project's checks on the same build
----------------------------------

::

   check_cells: PASS 15 of 15 netlists pass
   scan_shift: PASS cymbal_ctp 7_eco.v, every chain shifts its pattern
   reset_xcheck: PASS cymbal_ctp cymbal_ctp.v, every control output is known from E+3 on
   flat_timing: PASS slow corner, func mode with parasitics, setup 15.5 ps, hold 35.8 ps
   flat_timing: PASS fast corner, func mode with parasitics, setup 211.8 ps, hold 9.0 ps
   check-views: PASS every level and corner within 3.0 ps
   check-lef-gds: PASS both levels
   ir_bumps: VDD: worst at the top's cells 10.40 mV (1.486%), clkbuf_0_u_counters__02595_ at 168.3, 165.0 um
   ir_bumps: VSS: worst at the partitions' pins 10.48 mV (1.498%), u_port0, centred at 31.6, 62.6 um
   gatesim-top: PASS synth, 48 of 48 runs
   gatesim-top: PASS final, 48 of 48 runs

The project's drop estimate takes 56.0 mW for the top's cells from the libraries at an
assumed activity, where sign-off measures the workload, so it stays above sign-off's figure
and is kept only as a second look.

Not checked
-----------

The views were compared at SS for setup and FF for hold only, in the functional mode. Flat
timing ran at SS and FF; the TT figures in the integration notes come from run 36. The
SRAM macros have a typical view and no layout, so the partition's timing through them,
its power and its drop are estimates.
