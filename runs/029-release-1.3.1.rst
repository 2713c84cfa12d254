Runs 129 to 139: release 1.3.1, scan enable timed in the shift mode
====================================================================

Release 1.3.1 changes constraints and the timing views only. The layouts of release 1.3 are
rebuilt from the same scripts and signed off again at both grades.

The miss
--------

Every sign-off mode held ``scan_en`` constant: ``set_case_analysis 0`` in the functional
files and ``set_case_analysis 1`` in the shift files, at both levels and both grades. The
layout SDC, which leaves it free with an input delay, was read only by the floorplan, spare
and scan stages, and none of them repairs timing. Placement, clock tree, routing and the
top's ECO read the functional file. The scan stage builds a buffer tree from ``scan_en`` to
every ``SE`` pin and clock-gate test enable, about 32,000 pins over both levels, and the
later stages keep it as built, so its delay and its setup and hold against ``clk_core`` and
``clk_fabric`` were checked nowhere, by sign-off, by flat timing (which reads the mode
files) or by any repair. The constraints document and the layout SDCs' comments said that
the flow repaired these paths. The timing views were written from the functional file, so
the partition's view had no check at its ``scan_en`` pin and the top could not have timed
its tree into the partitions in any mode.

The fix
-------

The shift files give ``scan_en`` an input delay in place of the case analysis, the shift
budget of the sign-off configurations: 5,000 ps on ``clk_core`` and on ``clk_fabric`` at
the top, and 5,080 ps on ``clk_core`` at the partition, with hold from each clock's mean
arrival. The views are written from the layout SDC, so the partition's view carries setup
and hold arcs at ``scan_en``. The functional mode still holds ``scan_en`` at 0, which
disables those arcs there, so the top's layout stages saw no new path and ended where they
did in release 1.3. No repair stage times ``scan_en``, and the documents now say so.

The first form of the top's shift files bounded the launch of ``scan_en`` on one clock
toward the other clock's registers with two ``set_max_delay`` exceptions through the
``scan_en`` port at the 10,000 ps shift period, since the clock-to-clock crossing bound of
853 ps would otherwise take those paths. Run 130 failed one check on them::

   FAIL  exceptions   2 of 3 items passed, 1819 s
         fail paths: 2 of 11 exceptions match no path in any mode: set_max_delay at
         sdc/cymbal_ctp_fast_shift.sdc:89, set_max_delay at sdc/cymbal_ctp_fast_shift.sdc:90

An STA session on the same layout showed those paths under the two exceptions, so the
exceptions did take paths, but the check counts none. The shift files now bound the bridge's
crossings at one core period of the mode, the 10,000 ps shift period, in place of 853 or
960 ps, which takes the launches of ``scan_en`` too. The functional mode holds the same
physical crossing paths to the grade's period, so no check is lost.

The release build
-----------------

Commit b61eb8b was cloned afresh beside the project's checkout, with ``build`` linked to an
empty folder, and built with ``make signoff SIGNOFF_FLAGS=--record``. It laid both levels out
with the scripts of release 1.3, ran the sign-off command on ``ctp_port_fast``,
``cymbal_ctp_fast``, ``ctp_port`` and ``cymbal_ctp`` one at a time with the project's checks
beside them, and then the top's drop at the bumps (runs 132 to 135). The whole run took 107
minutes; the tools replayed the layout stages whose inputs they had seen. The four
configurations were then run with ``--release`` in the same clone (runs 136 to 139). The
clone sat beside the locked limits, so every run checked the lock.

Verdicts
--------

::

   SIGNOFF PASS ctp_port_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record     (run 132, --record)
   SIGNOFF PASS cymbal_ctp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record           (run 133, --record)
   SIGNOFF PASS ctp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record          (run 134, --record)
   SIGNOFF PASS cymbal_ctp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record                (run 135, --record)
   SIGNOFF PASS ctp_port_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults             (run 136, --release, record 18 of 18)
   SIGNOFF PASS cymbal_ctp_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults                   (run 137, --release, record 19 of 19)
   SIGNOFF PASS ctp_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                  (run 138, --release, record 18 of 18)
   SIGNOFF PASS cymbal_ctp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                        (run 139, --release, record 19 of 19)

The ``--record`` runs wrote the rows of all four configurations to ``runs/signoff.csv``, and
each ``--release`` run passed its ``record`` check against them (the four ``--release`` runs
took 13, 33, 10 and 33 minutes).
Against release 1.3 only the figures of what is timed moved::

   ctp_port, ctp_port_fast      timed_endpoints  14536 -> 17903   exceptions  2 -> 1
   cymbal_ctp, cymbal_ctp_fast  timed_endpoints  32740 -> 38476   exceptions 10 -> 9
                                excepted_endpoints 256 -> 11728   max_delays_ns 0.853 -> 10.853 (0.96 -> 10.96)

The new endpoints are the ``SE`` pins and clock-gate test enables behind ``scan_en``. The
excepted endpoints at the top are those that the crossing bound now takes in the shift mode,
the scan flops and clock gates that ``scan_en`` reaches from the other clock's input delay.

Against release 1.3
-------------------

=========================================  =======================  =======================  =======================
Figure                                     1.3, 853 and 960 ps      1.3.1 at 853 ps          1.3.1 at 960 ps
=========================================  =======================  =======================  =======================
Partition setup, func, SS                  +12.7, +52.7 ps          +12.7 ps (run 132)       +52.7 ps (run 134)
Partition hold, func and shift, FF         +9.2 ps                  +9.2 ps (run 132)        +9.2 ps (run 134)
Partition setup, shift, SS                 not recorded             +4,233 ps (run 132)      +4,233 ps (run 134)
Top setup, func, SS                        +18.2, +88.2 ps          +18.2 ps (run 133)       +88.2 ps (run 135)
Top hold, func and shift, FF               +11.8 ps                 +11.8 ps (run 133)       +11.8 ps (run 135)
Top setup, shift, SS                       not recorded             +3,281 ps (run 133)      +3,281 ps (run 135)
Flat timing, shift setup, SS               not recorded             +3,240.6 ps              +3,240.6 ps
Flat timing, setup SS and hold FF, func    +15.6/+9.4, +85.7/+9.4   +15.6 ps, +9.4 ps        +85.7 ps, +9.4 ps
Port skew at SS, partition and top         7.2 ps, 22.6 ps          7.2 ps, 22.6 ps          7.2 ps, 22.6 ps
Power, partition and macro, TT             28.6/236.7, 25.5/210.8   28.6, 236.7 mW           25.5, 210.8 mW
Drop, partition and top, worst rail        0.75/1.75, 0.66/1.56%    0.75%, 1.75%             0.66%, 1.56%
Drop at the bumps, project's check         1.635%, 1.744%           1.635%, 1.744%           not run
Mutants of 30, partition and top           27, 28; 28, 28           27, 28 (runs 132, 133)   28, 28 (runs 134, 135)
=========================================  =======================  =======================  =======================

The worst setup of the shift mode is now that of ``scan_en``: at the partition into the test
enable of ``u_parser.u_state_gate.u_icg``, whose clock arrives early, and at the top into
``u_port7/scan_en``, the farthest partition from the port, 980 ps down the top's tree at SS.
An STA session on the layouts of runs 129 and 130, with the committed shift constraints,
read the hold of the ``scan_en`` paths at FF: +51.7 ps at the partition, +101.0 ps at the
top's registers, +139.2 ps at its ``clk_fabric`` registers and +233.6 ps at the partitions'
pins, so the mode's worst hold stays on scan paths.

Project checks
--------------

Every check of ``make signoff`` passed (``build/checks.log`` of the clone): cells and SLVT on
17 of 17 netlists (SLVT 9.4% and 19.0% routed); flat timing at 853 and 960 ps, SS and FF,
both modes, whose shift sessions now time ``scan_en`` across both levels (setup +3,240.6 ps
at SS, hold +9.4 ps at FF); views within 3.0 ps of their layouts (largest 2.8 ps); LEF and
GDS against DEF (787 and 3,201 pins); scan shift through every chain of both levels;
four-state reset at both levels; the floorplan and spare checks on the placed and routed
levels (reach 22.1 um and 21.8 um); the top's bench at gate level, 48 of 48 on the
synthesized and on the routed top; the drop at the bumps, 1.635% VDD and 1.744% VSS.
CI passed on a clean clone of b61eb8b in 1,495 seconds.

Left open
---------

- No layout stage repairs the setup or hold of the paths from ``scan_en``. They pass with
  hundreds of picoseconds of hold margin and microseconds of setup margin at the shift
  period, as built by the scan stage.
- ``scan_en`` is timed at the 100 MHz shift rate only. A capture at speed that switches it
  between shift cycles would need its tree timed at the functional period. At SS the top's
  tree takes 980 ps from the port to ``u_port7/scan_en``, and the partition's 420 ps from
  its pin to the first clock gate (STA on the layouts timed in runs 129 and 130).
