Runs 104 to 108: first layouts at 853 ps
========================================

Release 1.3 builds both levels for the 1.172 GHz grade. Before any layout, the routed
layout of release 1.2 was timed flat at 853 ps with the top's functional constraints and
the period changed (no run number, since nothing was laid out): setup WNS -84.8 ps with
2,879 failing endpoints, spread over the top's ``lkp_`` inputs and outputs, the paths from
the partitions' ``req_valid`` into the arbiter, the response buses, the configuration
inputs, and the partition's key, CRC and checksum logic, all by 20 to 85 ps. That layout
was built with RVT and LVT only and closed at 960 ps with a few ps to spare, so these
figures set the scale of the work and nothing more.

Synthesis of the partition at 853 ps, with SLVT among the libraries, gave 18,988 cells
(3.3% SLVT) and an estimate that met the clock with 3 ps to spare. Every partition run
below starts from that netlist, with the budgets of the constraints document: 653 ps at
the inputs from the top and 633 ps at the outputs to it.

Partition
---------

Run 104 stopped at global routing, 28.1 ps short, past the 20 ps that routing may take.
Every failing path ran between a port and a boundary register: the configuration inputs
into ``cfg_slots_q`` and the key outputs from ``u_keygen.req_key``. The key registers are
``SDFHx1`` scan flops (87 ps from clock to output at SS), which the flow did not let
repair resize, because its list of barred cells named every scan flop::

   u_keygen.req_key[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   87.32   375.55
   ...
   -21.38   slack (VIOLATED)

Run 105 let repair size and swap the threshold of the rising-edge scan flops
(``SDFHx1`` to ``x4``, in RVT, LVT and SLVT, all on the approved list). Global routing
came out at -15.7 ps and the routed partition at -7.9 ps. Filler placement first stopped
for want of SLVT fill cells (DPL-0050), and the GDS merge for want of the SLVT cell
layouts; both now take all three thresholds. The failing paths were the inputs from the
top, ``rsp_*`` and ``cfg_*``, and on them the setup path was three hold buffers and
nothing else, 110 ps at SS::

   rsp_verdict[45] (in)                          1.98   938.44
   hold2530/Y (BUFx2_ASAP7_75t_R)               30.22   968.66
   hold2531/Y (BUFx4_ASAP7_75t_R)               39.13  1007.79
   hold2532/Y (BUFx4_ASAP7_75t_R)               40.75  1048.54
   -1.51   slack (VIOLATED)

The hold budget at these inputs was 0 ps from the mean clock arrival, as if the top's
register sat at the pin. The top launches them from its own registers through its port
wiring, so run 106 counted their hold from 30 ps after the mean, at both grades, and
left the top's hold check and flat timing to hold the top to it. The routed partition
then missed by 2.7 ps on the ``mac_data`` inputs, whose hold budget of 40 ps before the
mean took nine hold buffers, 260 ps at SS. The flat timing of release 1.2 clocks the
partitions' registers at most 16 ps after the top's mean at FF, so run 107 counted the
hold of the MAC and chain inputs from 20 ps before the mean.

Run 107 met the clock: +16.3 ps setup and +9.4 ps hold routed, in the flow's own report,
and +12.7 ps and +9.2 ps in the sign-off command's timing checks (``--only timing``),
the worst setup path being ``cfg_slots[84]`` into its boundary register. The routed
partition holds 22,907 cells, 9.4% of them SLVT, in 3,289 um2, 59.9% of the core with its
macros.

Top
---

Run 108 laid the top out in a clone, with release 1.2's top RTL, the routed partition of
run 107 and its views, and the routing stage's limit lowered so that the trial reached
detailed routing. It placed at +46.5 ps with ideal clocks, lost it at the tree (-53.9 ps)
and routed at -91.6 ps, with 38,665 cells, 15.5% SLVT. Flat timing across both levels at
853 ps (SS, ``func``) found 194 failing endpoints, all on the top's side:

========================================================================  =========  ==========
Paths                                                                     Endpoints  Worst (ps)
========================================================================  =========  ==========
``lkp_req_ready`` into the channel output's count, gates and pointers     27         -94.4
``lkp_rsp_tag``, ``lkp_rsp_verdict`` into the response router's entries    139        -60.6
``lkp_rsp_valid`` into the response router's gates and state               11         -55.3
partitions' ``req_valid_q`` into the arbiter                              6          -29.1
``u_cancel_merge.held`` into the cancel tag and ``cancel_done``           5          -17.8
``scan_in`` into the band's first chain flops, in ``func``                 3          -17.6
``lane_grant`` and ``delayed_grant`` into the lanes and channel output     3          -17.1
========================================================================  =========  ==========

Every path inside a partition, and every path from the top's registers into a partition's
inputs, met the clock, so the budgets hold on both sides of the boundary at 853 ps. What is
left is the structure that the review of the plan named (R13-3 and R13-4): ready and valid
into registers and clock-gate enables through several levels of logic, and the arbiter's
twelve levels behind ``req_valid``.

Classes
-------

The same failing paths by class, with what each class needed. The partition's figures are
those of run 104 at global routing, whose report was read for its worst paths only, so its
counts were not taken; the top's come from the flat timing of run 108.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 10 30

   * - Class
     - Paths
     - Worst (ps)
     - Endpoints
     - Needed
   * - port budget, partition
     - ``cfg_*`` into ``cfg_slots_q``, ``req_key`` to the outputs
     - -28.1
     - not taken
     - boundary scan flops free to size (run 105), hold budgets that follow the top (run 107)
   * - port budget, top
     - ``scan_in`` into the first chain flops in ``func``
     - -17.6
     - 3
     - no change aimed at it; flat timing failed no endpoint in run 116
   * - clock-gate enable
     - ``lkp_req_ready`` into the skid entries' gates, ``lkp_rsp_valid`` into the response router's gates
     - -94.4
     - 27 and 11
     - late selects, so that no enable reads the input (R13-3, run 110)
   * - logic depth
     - ``lkp_rsp_tag`` and ``lkp_rsp_verdict`` into the entries, ``req_valid_q`` into the arbiter, the cancel merge
     - -60.6
     - 139, 6 and 5
     - arbiter with ``req_valid`` at its last levels (R13-4, run 109), late select on the response head (run 110)
   * - long wire
     - ``lane_grant`` and ``delayed_grant`` into the lanes and the channel output
     - -17.1
     - 3
     - met with the arbiter of run 109
   * - hold
     - the top after routing
     - +0.9
     - 0
     - tree-stage hold margin of 10 ps (run 111), hold repair with setup margin (run 116)

The partition held 9.4% SLVT in run 107 and the top 15.5% in run 108, both from repair
more than from synthesis (3.3% and 0.4% of the synthesized netlists).

Not checked
-----------

The trials ran no sign-off command beyond the partition's timing checks in run 107, and
the top of run 108 was not routed with its ECO stage.
