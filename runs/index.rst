Runs
====

Each row is one run of the flow that decided something. Timing is setup at SS and hold at FF in the ``func`` mode. For a routed run both come from sign-off. For a run that stopped earlier they come from the last stage's own report, with estimated wires, and ideal clocks before the clock tree, so they are not sign-off figures. Overflow is that of global routing, and DRC counts the router's violations and sign-off's DRC markers. Area is the standard-cell area of the level without its macros or partitions.

The RTL was frozen at commit 8f3fa14, the last change to its logic, with the outline of
469.440 x 172.260 um for the top and 54.000 x 125.280 um for a partition, derived in the
plan. Runs 24 and later are of the frozen RTL. Commit 64900f6 changed one comment in the response router and no logic, and synthesis gives the same netlist from it. Runs 41 to 43 and 46 to 49 are of release 1.1, the frozen RTL with the patches of ``eco/`` applied to a copy and built as an ECO on the routed partition of release 1.0. The mutant survivors' bench phases and proofs are recorded in :doc:`017-mutant-survivors`. Runs 50 to 55 rebuild releases 1.0 and 1.1 and sign off the top of release 1.1 with an ordinary configuration, as release 1.1.1 (:doc:`019-release-1.1.1`). Runs 56 to 61 are function checks of release 1.2, whose sources hold the version check of release 1.1, with no layout. Runs 62 to 73 put one spare cluster into the routed partition of release 1.0 and sign it off group by group. Runs 74 to 80 lay both levels out with spares and find what the top's spare flops cost it, recorded in :doc:`022-spare-layout`. Runs 81 to 88 are the release build of release 1.2 (:doc:`023-release-1.2`): run 84 was cut off when the machine stopped and its build folder was lost, so the same clone was built again from an empty folder for runs 85 to 88. Runs 89 to 96 are the total-length ECO of release 1.2.1 on the routed partition of release 1.2 (:doc:`024-total-length-eco`), and runs 97 to 103 its release build (:doc:`025-release-1.2.1`). Runs 104 to 116 lay both levels out for the 1.172 GHz grade of release 1.3 (:doc:`026-fast-grade-trials`, :doc:`027-top-at-853`); their timing is the flow's own at 853 ps but for run 107, whose figures come from the sign-off command's timing checks. Runs 117 to 128 are the release builds of release 1.3 (:doc:`028-release-1.3`): the first, of 0efe60c, failed the top's clock slew at a spare flop and was lost when the machine stopped during its 960 ps runs; runs 119 and 120 mended the top's ECO stage, and runs 121 to 128 are the release build of 34acbd8, whose 960 ps runs time the same layout at 960 ps. Runs 129 to 139 are release 1.3.1 (:doc:`029-release-1.3.1`), which times ``scan_en`` in the shift mode: runs 129 to 131 time the layout of 9400515 with ``--only timing``, and runs 132 to 139 are the release build of b61eb8b.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 52ad398
     - ctp_port
     - 4_place
     - +40.7
     - 0
     - not run
     - not run
     - not run
     - 2,555 at scan
     - :doc:`001-partition-first-placement`
   * - 2
     - 52ad398
     - cymbal_ctp
     - 4_place
     - -318.2
     - -65,461
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`002-top-first-placement`
   * - 3
     - c163cf7
     - ctp_port
     - 4_place
     - +34.2
     - 0
     - not run
     - not run
     - not run
     - 2,983
     - :doc:`003-sixteen-slots-placement`
   * - 4
     - c163cf7
     - cymbal_ctp
     - 4_place
     - -121.2
     - -12,481
     - not run
     - not run
     - not run
     - 3,802
     - :doc:`003-sixteen-slots-placement`
   * - 5
     - ca11be5
     - ctp_port
     - 6_final, sign-off
     - +3.2
     - 0
     - +8.8
     - 0
     - 0, 0
     - 3,260
     - :doc:`004-partition-first-route`
   * - 6
     - 8fdabf3
     - ctp_port
     - 6_final, sign-off
     - +1.2
     - 0
     - +8.8
     - 0
     - 0, 0
     - 3,203
     - :doc:`004-partition-first-route`
   * - 7
     - 8fdabf3 (top RTL uncommitted)
     - cymbal_ctp
     - 5_cts, global route congested
     - +0.2
     - 0
     - +0.8
     - 24,740 gcell edges short
     - not run
     - 3,973
     - :doc:`005-top-first-route`
   * - 8
     - 50c3465
     - ctp_port
     - 6_final, sign-off
     - +1.6
     - 0
     - +6.7
     - 0
     - 0, 0
     - 3,179
     - :doc:`004-partition-first-route`
   * - 9 to 14
     - 056e7fa to 05fa97f
     - cymbal_ctp
     - 4_place
     - +25.7 at 05fa97f
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`006-top-timing-in-rtl`
   * - 15
     - 5ad4ec4
     - ctp_port
     - gate-level runs of run 8's netlists
     - as run 8
     - 0
     - as run 8
     - 0
     - 0, 0
     - 3,179
     - :doc:`007-gate-level-assertions`
   * - 16
     - 30bb98f
     - ctp_port
     - 4_place
     - +42.3
     - 0
     - not run
     - not run
     - not run
     - 3,020
     - :doc:`008-configuration-reset`
   * - 17
     - 3e07aeb
     - cymbal_ctp
     - 4_place
     - +40.3
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`008-configuration-reset`
   * - 18
     - afa7ff0 scripts, RTL uncommitted
     - cymbal_ctp
     - 6_final, sign-off timing
     - -19.5
     - -26.7
     - +14.0
     - 0
     - 0, not run
     - not recorded
     - :doc:`009-top-band-floorplan`
   * - 19
     - afa7ff0 scripts with a fence
     - cymbal_ctp
     - 6_final, global route congested
     - not reached
     - not reached
     - not reached
     - 9,119 gcell edges short
     - not run
     - not recorded
     - :doc:`009-top-band-floorplan`
   * - 20
     - afa7ff0 scripts, registers moved
     - cymbal_ctp
     - 6_final, stopped at global route
     - -68.3 at global route
     - -2,075.9
     - not reached
     - 0
     - not run
     - not recorded
     - :doc:`009-top-band-floorplan`
   * - 21 to 23
     - afa7ff0 to 4f36457
     - cymbal_ctp
     - 6_final, router violations
     - -37.6 to -68.3
     - -1,042.6 to -3,166.8
     - +4.8 to +9.4
     - 0
     - 18, 2 and 3
     - not recorded
     - :doc:`009-top-band-floorplan`
   * - 24
     - 0db5e3b
     - cymbal_ctp
     - 6_final and GDS
     - +17.2
     - 0
     - +12.9
     - 0
     - 0, not run
     - 5,177
     - :doc:`009-top-band-floorplan`
   * - 25
     - f8c881b (partition of 0db5e3b)
     - ctp_port
     - 6_final, sign-off PASS
     - +7.4
     - 0
     - +9.4
     - 0
     - 0, 0
     - 3,242
     - :doc:`010-sign-off`
   * - 26
     - e4ee3f9
     - cymbal_ctp
     - 6_final, sign-off FAIL
     - +21.2
     - 0
     - +12.1
     - 0
     - 0, 0
     - 5,177
     - :doc:`010-sign-off`
   * - 27
     - 3e84782 with split chains
     - cymbal_ctp
     - 6_final, stopped at global route
     - -612.2 at global route
     - -159,119
     - -3.7 at global route
     - 0
     - not run
     - not recorded
     - :doc:`011-top-trials`
   * - 28
     - 3e84782 with two settings changed
     - cymbal_ctp
     - 6_final, router violations
     - -9.5
     - -38.8
     - +4.8
     - 0
     - 4, not run
     - 5,029
     - :doc:`011-top-trials`
   * - 29
     - aa69c41
     - cymbal_ctp
     - 7_eco, sign-off OPEN
     - +20.1
     - 0
     - +17.9
     - 0
     - 0, 0
     - 5,107
     - :doc:`010-sign-off`
   * - 30
     - d04251e with grid trials
     - cymbal_ctp
     - 7_eco, drop estimates
     - -29.4 to +2.9
     - see record
     - +9.7 to +16.3
     - 0
     - 66 or 0
     - not recorded
     - :doc:`012-top-grid`
   * - 31
     - d5022b0
     - cymbal_ctp
     - 7_eco, sign-off OPEN
     - +8.1 ps
     - 0
     - +17.4 ps
     - 0
     - 0, 0
     - 5,098
     - :doc:`012-top-grid`
   * - 32
     - 8282694
     - cymbal_ctp
     - 7_eco, flat timing
     - +2.9 (flow)
     - 0
     - +16.3 (flow)
     - 0
     - 0
     - not recorded
     - :doc:`013-closure`
   * - 33
     - 039ebd5
     - cymbal_ctp
     - 7_eco, flat timing
     - +16.2 (flow)
     - 0
     - +16.6 (flow)
     - 0
     - 0
     - not recorded
     - :doc:`013-closure`
   * - 34
     - 039ebd5 with run 29's grid
     - cymbal_ctp
     - 6_final, clock tree only
     - -33.0 (flow)
     - see record
     - +9.5 (flow)
     - 0
     - not recorded
     - not recorded
     - :doc:`013-closure`
   * - 35
     - trials after 039ebd5
     - cymbal_ctp
     - 7_eco or 6_final
     - -34.0 to +24.8 (flow)
     - see record
     - see record
     - 0
     - 0
     - not recorded
     - :doc:`013-closure`, :doc:`014-views`
   * - 36
     - c0ae859
     - both
     - 6_final and 7_eco, own checks
     - +4.8 and +26.9 (flow)
     - 0
     - +7.3 and +16.4 (flow)
     - 0
     - 0
     - 3,258 (partition)
     - :doc:`013-closure`, :doc:`014-views`
   * - 37
     - 66b635c, fresh clone
     - ctp_port
     - 6_final, sign-off PASS, recorded
     - +4.0
     - 0
     - +5.0
     - 0
     - 0, 0
     - 3,258
     - :doc:`015-release`
   * - 38
     - 66b635c, fresh clone
     - cymbal_ctp
     - 7_eco, sign-off PASS, recorded
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`015-release`
   * - 39
     - 66b635c, fresh clone
     - ctp_port
     - 6_final, release, SIGNOFF PASS
     - +4.0
     - 0
     - +5.0
     - 0
     - 0, 0
     - 3,258
     - :doc:`015-release`
   * - 40
     - 66b635c, fresh clone
     - cymbal_ctp
     - 7_eco, release, SIGNOFF PASS
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`015-release`
   * - 41
     - e00d1e2, seven trials
     - ctp_port
     - 7_eco of release 1.1, the ECO stage alone
     - +4.8, +17.1 through the new cells
     - 0
     - +7.4
     - 0
     - 0
     - 3,296
     - :doc:`016-ipv4-version-eco`
   * - 42
     - e00d1e2, bench of release 1.0
     - ctp_port
     - 7_eco of release 1.1, SIGNOFF PASS, recorded
     - +5.3
     - 0
     - +4.7
     - 0
     - 0, 0
     - 3,261
     - :doc:`016-ipv4-version-eco`
   * - 43
     - 599f412
     - cymbal_ctp
     - 7_eco of release 1.1, SIGNOFF FAIL on frozen, recorded
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`016-ipv4-version-eco`
   * - 44
     - cd938e2, fresh clone
     - ctp_port
     - 6_final of release 1.0, SIGNOFF PASS
     - +4.0
     - 0
     - +5.0
     - 0
     - 0, 0
     - 3,258
     - :doc:`018-release-1.1`
   * - 45
     - cd938e2, fresh clone
     - cymbal_ctp
     - 7_eco of release 1.0, SIGNOFF PASS
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`018-release-1.1`
   * - 46
     - cd938e2, fresh clone
     - ctp_port
     - 7_eco of release 1.1, SIGNOFF PASS, recorded
     - +5.3
     - 0
     - +4.7
     - 0
     - 0, 0
     - 3,261
     - :doc:`018-release-1.1`
   * - 47
     - cd938e2, fresh clone
     - cymbal_ctp
     - 7_eco of release 1.1, SIGNOFF OPEN on two tool rows, recorded
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`018-release-1.1`
   * - 48
     - cd938e2, fresh clone
     - ctp_port
     - 7_eco of release 1.1, release, SIGNOFF PASS
     - +5.3
     - 0
     - +4.7
     - 0
     - 0, 0
     - 3,261
     - :doc:`018-release-1.1`
   * - 49
     - cd938e2, fresh clone
     - cymbal_ctp
     - 7_eco of release 1.1, release, SIGNOFF FAIL on the two tool rows
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`018-release-1.1`
   * - 50
     - e5f2626, fresh clone
     - ctp_port
     - 6_final of release 1.0, SIGNOFF PASS
     - +4.0
     - 0
     - +5.0
     - 0
     - 0, 0
     - 3,258
     - :doc:`019-release-1.1.1`
   * - 51
     - e5f2626, fresh clone
     - cymbal_ctp
     - 7_eco of release 1.0, SIGNOFF PASS
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`019-release-1.1.1`
   * - 52
     - e5f2626, fresh clone
     - ctp_port
     - 7_eco of release 1.1, SIGNOFF PASS, recorded
     - +5.3
     - 0
     - +4.7
     - 0
     - 0, 0
     - 3,261
     - :doc:`019-release-1.1.1`
   * - 53
     - e5f2626, fresh clone
     - cymbal_ctp
     - 7_eco of release 1.1, SIGNOFF PASS, recorded
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`019-release-1.1.1`
   * - 54
     - e5f2626, fresh clone
     - ctp_port
     - 7_eco of release 1.1, release, SIGNOFF PASS
     - +5.3
     - 0
     - +4.7
     - 0
     - 0, 0
     - 3,261
     - :doc:`019-release-1.1.1`
   * - 55
     - e5f2626, fresh clone
     - cymbal_ctp
     - 7_eco of release 1.1, release, SIGNOFF PASS
     - +27.1
     - 0
     - +17.4
     - 0
     - 0, 0
     - 4,869
     - :doc:`019-release-1.1.1`
   * - 56
     - 93c1577
     - ctp_port
     - RTL, ``--only lock,design``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`020-release-1.2-rtl`
   * - 57
     - 93c1577
     - cymbal_ctp
     - RTL, ``--only lock,design``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`020-release-1.2-rtl`
   * - 58
     - 93c1577
     - ctp_port
     - RTL, ``--only design,bench,coverage``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`020-release-1.2-rtl`
   * - 59
     - 93c1577
     - cymbal_ctp
     - RTL, ``--only design,bench,coverage``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`020-release-1.2-rtl`
   * - 60
     - 93c1577
     - ctp_port
     - RTL, ``--only mutants``, PASS, 28 of 30
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`020-release-1.2-rtl`
   * - 61
     - 93c1577
     - cymbal_ctp
     - RTL, ``--only mutants``, PASS, 28 of 30
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`020-release-1.2-rtl`
   * - 62
     - 0287ccd
     - ctp_port
     - 7_spare_trial, one spare cluster in the 1.0 partition
     - +4.8 (flow)
     - 0
     - +7.3 (flow)
     - none reported
     - 0
     - 3,295 (flow)
     - :doc:`021-spare-trial`
   * - 63
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--only lock,design,bench``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 64
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--only size,equiv,rtl,structure,crossings``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 65
     - 0287ccd, frozen table without ``except``
     - ctp_port
     - 7_spare_trial, project checks, FAIL on frozen
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 66
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--only frozen``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 67
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, layout checks, frozen and goals, PASS
     - not run
     - not run
     - not run
     - not run
     - 0, not run
     - 3,260
     - :doc:`021-spare-trial`
   * - 68
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--only power,ir``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 69
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, timing checks, PASS
     - +4.0
     - 0
     - +5.0
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 70
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--only drc,lvs``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run, 0
     - not run
     - :doc:`021-spare-trial`
   * - 71
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--only gatesim``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 72
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--only placement,record``, FAIL on record
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3,260
     - :doc:`021-spare-trial`
   * - 73
     - 0287ccd, configuration of 6fb63eb
     - ctp_port
     - 7_spare_trial, ``--early``, PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - :doc:`021-spare-trial`
   * - 74
     - c0d4438, spare stage set to place nothing
     - cymbal_ctp
     - 7_eco, control without spares
     - +26.9 (flow)
     - 0
     - +16.4 (flow)
     - 0
     - 0
     - 4,920
     - :doc:`022-spare-layout`
   * - 75
     - 5731653
     - cymbal_ctp
     - 7_eco, release RTL with spares at both levels
     - +0.9 (flow)
     - 0
     - +17.1 (flow)
     - 0
     - 0
     - 5,167
     - :doc:`022-spare-layout`
   * - 76
     - f6535bb, spares in the partition only
     - cymbal_ctp
     - 7_eco
     - +5.2 (flow)
     - 0
     - +15.5 (flow)
     - 0
     - 0
     - 5,041
     - :doc:`022-spare-layout`
   * - 77
     - f6535bb
     - cymbal_ctp
     - 7_eco, 1.2 RTL, spare flops on the tree
     - -7.1 (flow)
     - -14.2
     - +16.3 (flow)
     - 0
     - 0
     - 5,112
     - :doc:`022-spare-layout`
   * - 78
     - e68a332
     - cymbal_ctp
     - 7_eco, spare flops hung on leaves after the tree
     - +19.6 (flow)
     - 0
     - +17.8 (flow)
     - 0
     - 0
     - 5,049
     - :doc:`022-spare-layout`
   * - 79
     - e68a332
     - cymbal_ctp
     - 7_eco, sign-off of structure, slack and electrical, FAIL on slew
     - passed, figure not kept
     - 0
     - passed
     - 0
     - not run
     - 5,049
     - :doc:`022-spare-layout`
   * - 80
     - ed9de84
     - cymbal_ctp
     - 7_eco, sign-off of slack and electrical, PASS
     - +16.8
     - 0
     - +17.9
     - 0
     - not run
     - 5,049
     - :doc:`022-spare-layout`
   * - 81
     - d251222, fresh clone
     - ctp_port
     - 6_final, SIGNOFF PASS, recorded
     - +3.5
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`023-release-1.2`
   * - 82
     - d251222, fresh clone
     - cymbal_ctp
     - 7_eco, SIGNOFF PASS, recorded
     - +16.8
     - 0
     - +17.9
     - 0
     - 0, 0
     - 4,999
     - :doc:`023-release-1.2`
   * - 83
     - d251222, fresh clone
     - ctp_port
     - 6_final, release, SIGNOFF PASS
     - +3.5
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`023-release-1.2`
   * - 84
     - d251222, fresh clone
     - cymbal_ctp
     - 7_eco, release, cut off with no verdict when the machine stopped
     - not reported
     - not reported
     - not reported
     - 0
     - not reported
     - 4,999
     - :doc:`023-release-1.2`
   * - 85
     - d251222, fresh clone, built again
     - ctp_port
     - 6_final, SIGNOFF PASS, recorded
     - +3.5
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`023-release-1.2`
   * - 86
     - d251222, fresh clone, built again
     - cymbal_ctp
     - 7_eco, SIGNOFF PASS, recorded
     - +16.8
     - 0
     - +17.9
     - 0
     - 0, 0
     - 4,999
     - :doc:`023-release-1.2`
   * - 87
     - d251222, fresh clone, built again
     - ctp_port
     - 6_final, release, SIGNOFF PASS
     - +3.5
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`023-release-1.2`
   * - 88
     - d251222, fresh clone, built again
     - cymbal_ctp
     - 7_eco, release, SIGNOFF PASS
     - +16.8
     - 0
     - +17.9
     - 0
     - 0, 0
     - 4,999
     - :doc:`023-release-1.2`
   * - 89
     - draft of d5e7426
     - ctp_port
     - 7_eco, scratch routing stopped (DRT-0073)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3,278
     - :doc:`024-total-length-eco`
   * - 90
     - draft of d5e7426
     - ctp_port
     - 7_eco, scratch routing, two M5 nets routed anew
     - not run
     - not run
     - not run
     - 0
     - 0
     - 3,278
     - :doc:`024-total-length-eco`
   * - 91
     - draft of d5e7426
     - ctp_port
     - 7_eco, scratch routing stopped
     - not run
     - not run
     - not run
     - 0
     - 110
     - 3,278
     - :doc:`024-total-length-eco`
   * - 92
     - draft of d5e7426
     - ctp_port
     - 7_eco, two branches on M5 and M6
     - not run
     - not run
     - not run
     - 0
     - 0
     - 3,278
     - :doc:`024-total-length-eco`
   * - 93
     - d5e7426
     - ctp_port
     - 7_eco
     - +2.3 (flow)
     - 0
     - +9.5 (flow)
     - 0
     - 0
     - 3,278
     - :doc:`024-total-length-eco`
   * - 94
     - dafb521 with the bench patches of 829ccfd in progress, trial
     - ctp_port_eco2
     - 7_eco, SIGNOFF FAIL on ``record`` alone
     - +3.0
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`024-total-length-eco`
   * - 95
     - dafb521 with the bench patches of 829ccfd in progress, trial
     - cymbal_ctp_eco2
     - 7_eco, SIGNOFF FAIL on ``record`` and ``levels`` alone
     - +16.8
     - 0
     - +17.9
     - 0
     - 0, 0
     - 4,999
     - :doc:`024-total-length-eco`
   * - 96
     - 7f76f4b
     - ctp_port_eco2
     - 7_eco, SIGNOFF PASS, recorded
     - +3.0
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`024-total-length-eco`
   * - 97
     - 496f2d0, fresh clone
     - ctp_port
     - 6_final, SIGNOFF PASS, record compared
     - +3.5
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`025-release-1.2.1`
   * - 98
     - 496f2d0, fresh clone
     - cymbal_ctp
     - 7_eco, SIGNOFF PASS, record compared
     - +16.8
     - 0
     - +17.9
     - 0
     - 0, 0
     - 4,999
     - :doc:`025-release-1.2.1`
   * - 99
     - 496f2d0, fresh clone
     - ctp_port_eco2
     - 7_eco, SIGNOFF PASS, recorded
     - +3.0
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`025-release-1.2.1`
   * - 100
     - 496f2d0, fresh clone
     - cymbal_ctp_eco2
     - 7_eco, SIGNOFF PASS, recorded
     - +16.8
     - 0
     - +17.9
     - 0
     - 0, 0
     - 4,999
     - :doc:`025-release-1.2.1`
   * - 101
     - 496f2d0, fresh clone
     - ctp_port_eco2
     - 7_eco, release, SIGNOFF PASS
     - +3.0
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`025-release-1.2.1`
   * - 102
     - 496f2d0, fresh clone
     - cymbal_ctp_eco2
     - 7_eco, release, SIGNOFF PASS
     - +16.8
     - 0
     - +17.9
     - 0
     - 0, 0
     - 4,999
     - :doc:`025-release-1.2.1`
   * - 103
     - fb09900, on the build of run 102
     - ctp_port_eco2
     - 7_eco, release, SIGNOFF PASS, V9 and the pad layer frozen too
     - +3.0
     - 0
     - +9.1
     - 0
     - 0, 0
     - 3,278
     - :doc:`025-release-1.2.1`
   * - 104
     - e680804, working tree
     - ctp_port
     - 6_final, stopped at global route
     - -28.1
     - -2,685
     - +6.6
     - 0
     - not run
     - 3,257
     - :doc:`026-fast-grade-trials`
   * - 105
     - e680804, working tree
     - ctp_port
     - 6_final, routed
     - -7.9
     - -35.8
     - -1.6
     - 0
     - 0
     - 3,361
     - :doc:`026-fast-grade-trials`
   * - 106
     - e680804, working tree
     - ctp_port
     - 6_final, routed
     - -2.7
     - -2.8
     - +9.8
     - 0
     - 0
     - 3,318
     - :doc:`026-fast-grade-trials`
   * - 107
     - b5713f5
     - ctp_port
     - 6_final, sign-off timing only
     - +12.7
     - 0
     - +9.2
     - 0
     - 0
     - 3,289
     - :doc:`026-fast-grade-trials`
   * - 108
     - b5713f5 in a clone
     - cymbal_ctp
     - 6_final, routed
     - -91.6
     - -3,763
     - +0.9
     - 0
     - 0
     - 5,161
     - :doc:`026-fast-grade-trials`
   * - 109
     - bd11eed in a clone
     - cymbal_ctp
     - 6_final, routed
     - -76.7
     - -1,209
     - +13.5
     - 0
     - 0
     - 5,156
     - :doc:`027-top-at-853`
   * - 110
     - bd11eed and the late selects, in a clone
     - cymbal_ctp
     - 6_final, routed
     - -31.6
     - -1,515
     - -3.7
     - 0
     - 0
     - 5,281
     - :doc:`027-top-at-853`
   * - 111
     - as run 110, tree hold margin 10 ps
     - cymbal_ctp
     - 6_final, routed
     - -7.7
     - -24.1
     - +8.6
     - 0
     - 0
     - 5,280
     - :doc:`027-top-at-853`
   * - 112
     - 7387689 and the ECO stage's fix
     - cymbal_ctp
     - 7_eco
     - -1.1
     - -1.1
     - +11.5
     - 0
     - 0
     - 5,453
     - :doc:`027-top-at-853`
   * - 113
     - as run 112, sizing after hold
     - cymbal_ctp
     - 7_eco
     - -1.9
     - -1.9
     - +11.4
     - 0
     - 0
     - 5,452
     - :doc:`027-top-at-853`
   * - 114
     - as run 113, BUFx4f port buffers
     - cymbal_ctp
     - 7_eco
     - -1.7
     - -1.7
     - +11.3
     - 0
     - 0
     - 5,489
     - :doc:`027-top-at-853`
   * - 115
     - as run 114, port buffers kept
     - cymbal_ctp
     - 7_eco
     - -0.5
     - -0.5
     - +11.3
     - 0
     - 0
     - 5,490
     - :doc:`027-top-at-853`
   * - 116
     - 0efe60c
     - cymbal_ctp
     - 7_eco
     - +12.9
     - 0
     - +11.9
     - 0
     - 0
     - 5,408
     - :doc:`027-top-at-853`
   * - 117
     - 0efe60c, fresh clone
     - ctp_port_fast
     - 6_final, SIGNOFF PASS, recorded
     - +12.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`028-release-1.3`
   * - 118
     - 0efe60c, fresh clone
     - cymbal_ctp_fast
     - 7_eco, SIGNOFF FAIL (clock slew at TT 61.8 ps at a spare flop)
     - +18.1
     - 0
     - +11.8
     - 0
     - 0, 0
     - not taken
     - :doc:`028-release-1.3`
   * - 119
     - 926af26
     - cymbal_ctp
     - 7_eco, flow only: a buffer beside every spare flop
     - -16.8
     - -201.8
     - +11.3
     - 0
     - 0, not run
     - not taken
     - :doc:`028-release-1.3`
   * - 120
     - 34acbd8
     - cymbal_ctp_fast
     - 7_eco, timing checks only (``--only timing``): far spare flops on buffers beside their leaves
     - +18.2
     - 0
     - +11.8
     - 0
     - 0, not run
     - 5,408 in the flow
     - :doc:`028-release-1.3`
   * - 121
     - 34acbd8, fresh clone
     - ctp_port_fast
     - 6_final, SIGNOFF PASS, recorded
     - +12.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`028-release-1.3`
   * - 122
     - 34acbd8, fresh clone
     - cymbal_ctp_fast
     - 7_eco, SIGNOFF PASS, recorded
     - +18.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`028-release-1.3`
   * - 123
     - 34acbd8, fresh clone
     - ctp_port
     - 6_final, SIGNOFF PASS, recorded, at 960 ps
     - +52.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`028-release-1.3`
   * - 124
     - 34acbd8, fresh clone
     - cymbal_ctp
     - 7_eco, SIGNOFF PASS, recorded, at 960 ps
     - +88.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`028-release-1.3`
   * - 125
     - 34acbd8, fresh clone
     - ctp_port_fast
     - 6_final, release, SIGNOFF PASS
     - +12.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`028-release-1.3`
   * - 126
     - 34acbd8, fresh clone
     - cymbal_ctp_fast
     - 7_eco, release, SIGNOFF PASS
     - +18.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`028-release-1.3`
   * - 127
     - 34acbd8, fresh clone
     - ctp_port
     - 6_final, release, SIGNOFF PASS, at 960 ps
     - +52.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`028-release-1.3`
   * - 128
     - 34acbd8, fresh clone
     - cymbal_ctp
     - 7_eco, release, SIGNOFF PASS, at 960 ps
     - +88.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`028-release-1.3`
   * - 129
     - 9400515
     - ctp_port_fast
     - 6_final, sign-off timing only, PARTIAL, 8 passed
     - +12.7
     - 0
     - +9.2
     - 0
     - 0, not run
     - 3,254
     - :doc:`029-release-1.3.1`
   * - 130
     - 9400515
     - cymbal_ctp_fast
     - 7_eco, sign-off timing only, FAIL exceptions
     - +18.2
     - 0
     - +11.8
     - 0
     - 0, not run
     - 5,358
     - :doc:`029-release-1.3.1`
   * - 131
     - 9400515
     - ctp_port
     - 6_final, sign-off timing only, PARTIAL, 8 passed, at 960 ps
     - +52.7
     - 0
     - +9.2
     - 0
     - 0, not run
     - 3,254
     - :doc:`029-release-1.3.1`
   * - 132
     - b61eb8b, fresh clone
     - ctp_port_fast
     - 6_final, SIGNOFF PASS, recorded
     - +12.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`029-release-1.3.1`
   * - 133
     - b61eb8b, fresh clone
     - cymbal_ctp_fast
     - 7_eco, SIGNOFF PASS, recorded
     - +18.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`029-release-1.3.1`
   * - 134
     - b61eb8b, fresh clone
     - ctp_port
     - 6_final, SIGNOFF PASS, recorded, at 960 ps
     - +52.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`029-release-1.3.1`
   * - 135
     - b61eb8b, fresh clone
     - cymbal_ctp
     - 7_eco, SIGNOFF PASS, recorded, at 960 ps
     - +88.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`029-release-1.3.1`
   * - 136
     - b61eb8b, fresh clone
     - ctp_port_fast
     - 6_final, release, SIGNOFF PASS
     - +12.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`029-release-1.3.1`
   * - 137
     - b61eb8b, fresh clone
     - cymbal_ctp_fast
     - 7_eco, release, SIGNOFF PASS
     - +18.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`029-release-1.3.1`
   * - 138
     - b61eb8b, fresh clone
     - ctp_port
     - 6_final, release, SIGNOFF PASS, at 960 ps
     - +52.7
     - 0
     - +9.2
     - 0
     - 0, 0
     - 3,254
     - :doc:`029-release-1.3.1`
   * - 139
     - b61eb8b, fresh clone
     - cymbal_ctp
     - 7_eco, release, SIGNOFF PASS, at 960 ps
     - +88.2
     - 0
     - +11.8
     - 0
     - 0, 0
     - 5,358
     - :doc:`029-release-1.3.1`
