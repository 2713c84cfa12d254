Runs 50 to 55: release 1.1.1
============================

Release 1.1.1 signs off the top of release 1.1 with an ordinary configuration. The top of
release 1.1 has no ECO of its own. It is the released top's layout, timed and signed off
again with the ECO'd partition's views and GDS, so the frozen table and the three cell goals
that its configuration held in release 1.1 compared a layout with itself, which the sign-off
command refuses by design (record 018). Commit e5f2626 removes them and the two rows of
``signoff/pending`` that they raised, and keeps ``make check-top-unchanged`` in
``make signoff`` as the project's own check that the 1.1 top equals the 1.0 top. Nothing
that the build reads changed apart from the top's configuration.

Commit e5f2626 was cloned afresh beside the project's checkout, with ``build`` linked to an
empty folder, and built with ``make signoff SIGNOFF_ECO1_FLAGS=--record``. That rebuilt both
levels of release 1.0 to GDS, built the ECO of release 1.1 on them, and ran the sign-off
command on the four configurations one at a time (runs 50 to 53), beside the project's
checks on both builds. The two configurations of release 1.1 were then run with
``--release`` in the same clone (runs 54 and 55). The clone sat beside the locked limits, so
every run checked the lock.

The build repeated the releases. Both levels' DEFs and routed netlists of release 1.0, and
both levels' DEFs of release 1.1, were equal byte for byte to those of the release build of
cd938e2 (record 018), which were those of 66b635c.

Verdicts
--------

::

   SIGNOFF PASS ctp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                          (run 50)
   SIGNOFF PASS cymbal_ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                                (run 51)
   SIGNOFF PASS ctp_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record                    (run 52, --record)
   SIGNOFF PASS cymbal_ctp_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record                  (run 53, --record)
   SIGNOFF PASS ctp_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults                           (run 54, --release)
   SIGNOFF PASS cymbal_ctp_eco1: 30 passed; not applicable: frozen, antenna, rebuilt, faults                         (run 55, --release)

Every figure that the runs measured equals that of runs 44 to 47 to the last digit, so
``runs/signoff.csv`` did not change. The ``record`` check passed in runs 50 and 51 (18 of 18
items at the partition, 19 of 19 at the top) and in runs 54 and 55 (the same counts).

=====================================  ==========================  ==========================
Figure                                 ``ctp_port_eco1`` (run 52)  ``cymbal_ctp_eco1`` (run 53)
=====================================  ==========================  ==========================
Setup slack at SS, func                +5.3 ps                     +27.1 ps
Hold slack at FF, func                 +4.7 ps                     +17.4 ps
Power at TT on the workload            25.43 mW                    209.04 mW
Static drop, VDD and VSS               0.66%, 0.57% (limit 1%)     1.52%, 1.56% (limit 2%)
Cells at synthesis                     18,762                      15,470
Frozen items                           5 of 5, no change           no frozen table
Cells added, moved, removed, resized   40, 0, 0, 0 (at most 68)    not measured
=====================================  ==========================  ==========================

Project's checks on the same build
----------------------------------

The checks ran on both builds, release 1.0 first, and every one passed. Release 1.1's lines:

::

   check_cells: PASS 4 of 4 netlists pass
   scan_shift: PASS ctp_port 7_eco.v, every chain shifts its pattern
   scan_shift: PASS cymbal_ctp 7_eco.v, every chain shifts its pattern
   reset_xcheck: PASS ctp_port ctp_port.v, every control output is known from E+3 on
   reset_xcheck: PASS cymbal_ctp cymbal_ctp.v, every control output is known from E+3 on
   flat_timing: PASS slow corner, func mode with parasitics, setup 15.2 ps, hold 35.8 ps
   flat_timing: PASS fast corner, func mode with parasitics, setup 210.8 ps, hold 9.0 ps
   check-flat-timing: PASS every corner and mode
   check-views: PASS every level and corner within 3.0 ps
   check-lef-gds: PASS both levels
   ir_bumps: PASS VDD 10.41 mV (1.487%), VSS 10.51 mV (1.501%), 259.4 mW, limit 2.0%
   check-top-unchanged: PASS the top of release 1.1 is the released top
   gatesim-top: PASS final, 48 of 48 runs

Release 1.0's checks gave the lines of record 018 again: 15 of 15 netlists, flat setup
+15.5 ps at SS and hold +9.0 ps at FF, and 96 of 96 gate-level runs. The whole
``make signoff`` took 163 minutes, sharing the machine with the layout and sign-off of
release 1.2.

Not checked
-----------

The views were compared at SS for setup and FF for hold only, in the functional mode. The
SRAM macros have a typical view and no layout, so the partition's timing through them, its
power and its drop are estimates.
