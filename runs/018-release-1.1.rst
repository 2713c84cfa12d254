Runs 44 to 49: release 1.1
===========================

Commit cd938e2 was cloned afresh into an empty build folder and built with
``make signoff SIGNOFF_ECO1_FLAGS=--record``. That rebuilt both levels of release 1.0 to
GDS, built the ECO of release 1.1 on them (``make eco``), and then ran the sign-off command
on the four configurations one at a time, the two of release 1.0 plainly (runs 44 and 45)
and the two of release 1.1 with ``--record`` (runs 46 and 47), beside the project's checks on
both builds. The two configurations of release 1.1 were then run with ``--release`` from a
second clone of the same commit on the same build (runs 48 and 49).

The clone of the first step lay outside the folder that holds the locked limits, so the
``lock`` check had nothing to compare in runs 44 to 47 (not applicable). Run against the
working tree at the same commit, it passed for all four configurations, and the second
clone, beside the locked limits, ran it in runs 48 and 49.

The build repeated the release: both levels' DEFs of release 1.0 were equal byte for byte to
those of the 1.0 release build (commit 66b635c), and the ECO'd partition's DEF was equal to
that of the working build of runs 42 and 43. The layouts, the ECO and its equivalence took
8 minutes, and the whole ``make signoff`` 110.5 minutes on the shared machine.

Verdicts
--------

::

   SIGNOFF PASS ctp_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults                 (run 44)
   SIGNOFF PASS cymbal_ctp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                       (run 45)
   SIGNOFF PASS ctp_port_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record           (run 46, --record)
   SIGNOFF OPEN cymbal_ctp_eco1 (not signed off): 27 passed; open: frozen, goals; not applicable: lock, antenna,
                rebuilt, faults, record                                                                            (run 47, --record)
   SIGNOFF PASS ctp_port_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults                        (run 48, --release)
   SIGNOFF FAIL cymbal_ctp_eco1 (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna,
                rebuilt, faults                                                                                    (run 49, --release)

The top of release 1.1 is open on the two rows of ``signoff/pending`` alone, both faults of
the command (record 016):

::

   OPEN  frozen       0 of 1 items passed, 13 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        5 of 8 items passed, 0 s
           error cells_moved: this run measured no figure cells_moved ... [open: tool: ...]

In runs 44 and 45 the ``record`` check compared every figure of release 1.0 with its record
and passed (18 of 18 items at the partition, 19 of 19 at the top), and in runs 48 and 49 it
did the same for release 1.1 (18 of 18 and 19 of 19). With ``--release`` nothing may be open,
so the top's two pending rows fail run 49, where they left run 47 open. Runs 46 and 47 wrote the same
figures as runs 42 and 43, to the last digit, so ``runs/signoff.csv`` did not change.

Sign-off figures
----------------

=====================================  ==========================  ==========================
Figure                                 ``ctp_port_eco1`` (run 46)  ``cymbal_ctp_eco1`` (run 47)
=====================================  ==========================  ==========================
Setup slack at SS, func                +5.3 ps (+4.0 in 1.0)       +27.1 ps (+27.1 in 1.0)
Hold slack at FF, func                 +4.7 ps (+5.0 in 1.0)       +17.4 ps (+17.4 in 1.0)
Clock skew, port skew at SS            15.1 ps, 8.7 ps             18.2 ps, 10.2 ps
Power at TT on the workload            25.43 mW (25.42 in 1.0)     209.04 mW (209.00 in 1.0)
Static drop, VDD and VSS               0.66%, 0.57% (limit 1%)     1.52%, 1.56% (limit 2%)
Cells at synthesis, placed             18,762, 23,067              15,470, 34,613
Frozen items                           5 of 5, no change           refused by the command
Cells added, moved, removed, resized   40, 0, 0, 0 (at most 68)    not measured
Nets routed again                      83                          not measured
Gate-level bench                       24 of 24                    24 of 24
Coverage, lines and branches           100% of 610, 100% of 225    100% of 1,034, 100% of 368
Mutants, control                       28 of 30, 20 of 20          28 of 30, 20 of 20
=====================================  ==========================  ==========================

The partition's survivors are 7 and 19 of release 1.0, which ``make survivors`` proves
unobservable (record 017). Release 1.1 draws another mutant in place of 28, and catches it.

Project's checks on the same build
----------------------------------

The checks ran on both builds, release 1.0 first. Release 1.1's lines:

::

   check_cells: PASS 4 of 4 netlists pass
   scan_shift: PASS ctp_port 7_eco.v, every chain shifts its pattern
   scan_shift: PASS cymbal_ctp 7_eco.v, every chain shifts its pattern
   reset_xcheck: PASS ctp_port ctp_port.v, every control output is known from E+3 on
   reset_xcheck: PASS cymbal_ctp cymbal_ctp.v, every control output is known from E+3 on
   flat_timing: PASS slow corner, func mode with parasitics, setup 15.2 ps, hold 35.8 ps
   flat_timing: PASS fast corner, func mode with parasitics, setup 210.8 ps, hold 9.0 ps
   check-flat-timing: PASS every corner and mode
   view_timing: PASS ctp_port at SS, setup, view against layout, 783 ports within 3.0 ps, largest difference 0.8 ps
   view_timing: PASS ctp_port at FF, hold, view against layout, 783 ports within 3.0 ps, largest difference 1.6 ps
   view_timing: PASS cymbal_ctp at SS, setup, view against layout, 3070 ports within 3.0 ps, largest difference 2.5 ps
   view_timing: PASS cymbal_ctp at FF, hold, view against layout, 3070 ports within 3.0 ps, largest difference 0.8 ps
   check-lef-gds: PASS both levels
   ir_bumps: PASS VDD 10.41 mV (1.487%), VSS 10.51 mV (1.501%), 259.4 mW, limit 2.0%
   check-top-unchanged: PASS the top of release 1.1 is the released top
   gatesim-top: PASS final, 48 of 48 runs

Release 1.0's checks gave the lines of record 015 again, with 15 of 15 netlists, flat setup
+15.5 ps at SS and hold +9.0 ps at FF, and 96 of 96 gate-level runs. The 1.1 gate-level run
has port 0 as the ECO's routed netlist and the other seven partitions as the patched RTL, on
the top's routed netlist, and took 1,593 s at four runs at a time beside the sign-off runs.

Not checked
-----------

The top's frozen check and its cell goals, as above, for which ``make check-top-unchanged``
stands in. The views were compared at SS for setup and FF for hold only, in the functional
mode. The SRAM macros have a typical view and no layout, so the partition's timing through
them, its power and its drop are estimates.
