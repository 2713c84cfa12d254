Timing constraints
==================

Cymbal-CTP is constrained level by level and mode by mode. Each level has
a functional mode (``func``), a scan shift mode (``shift``) and a layout
file that the flow reads. All times are in ps and all loads in fF, the
units of the ASAP7 libraries. Port delays count from the mean clock
arrival at the registers, which the sign-off helper ``at_mean_arrival``
gives once the clock tree is built, and from the ideal clock before.

Files
-----

=========================  =========  =====  =====================
File                       Level      Mode   Read by
=========================  =========  =====  =====================
``ctp_port_func.sdc``      partition  func   synthesis, sign-off
``ctp_port_shift.sdc``     partition  shift  sign-off
``ctp_port_flow.sdc``      partition  both   the layout flow
``cymbal_ctp_func.sdc``    top        func   synthesis, sign-off
``cymbal_ctp_shift.sdc``   top        shift  sign-off
``cymbal_ctp_flow.sdc``    top        both   the layout flow
=========================  =========  =====  =====================

The layout file is the functional file with ``scan_en`` left free and
given an input delay. The shift paths are then timed at the functional
period, so that the flow repairs their hold as well as their setup. The
mode files hold ``scan_en`` at 0 (``func``) or 1 (``shift``) by case
analysis.

Clocks
------

==============  ============  =============  =============  ===============
Clock           func period   shift period   setup margin   hold margin
==============  ============  =============  =============  ===============
``clk_core``    960           10000          30             8
``clk_fabric``  2000          10000          60             8
==============  ============  =============  =============  ===============

The two clocks are asynchronous. ``clk_fabric`` clocks the AHB-Lite bridge
alone, and the partitions see ``clk_core`` only. Cells and nets are derated
by 5% early and late for on-chip variation. The register-file macros have a
typical view only, so their cells are derated by 10%.

Top-level budgets
-----------------

The specification gives the budgets of the four interfaces. The other
ports of the top get half the period of their clock, which covers the
registers of the chip's reset controller and the tester and their wires.

==================  =====  ==========  ==========  ==========  ===============
Ports               Edge   Clock       func        shift       Driver or load
==================  =====  ==========  ==========  ==========  ===============
``mac_*``           south  clk_core    420 in      420 in      BUFx4
``tx_*``            north  clk_core    380 out     380 out     5
``lkp_*``           east   clk_core    500 each    500 each    BUFx4, 10
``ahb_*``           west   clk_fabric  900 each    900 each    BUFx4, 5
``rst_core_n``      any    clk_core    480 in      5000 in     BUFx4
``rst_fabric_n``    any    clk_fabric  1000 in     5000 in     BUFx4
``scan_*[17:0]``    any    clk_core    480 each    5000 each   BUFx4, 5
``scan_*[18]``      any    clk_fabric  1000 each   5000 each   BUFx4, 5
==================  =====  ==========  ==========  ==========  ===============

Every input is driven by a ``BUFx4_ASAP7_75t_R``, clocks included. The
shift file keeps the functional budgets of the data ports, because the
macros stay in use while the chains shift.

Partition budgets
-----------------

Every partition input and output is registered at the partition boundary,
and the top joins the partitions to its own ports and registers. You derive
a partition budget from the top's budget and from the top's part of the
path:

* A pin that passes straight through the top (``mac_*``, ``tx_*``, the
  partition's scan pins) gets the top's budget plus an allowance for the
  top's port buffer and wire.
* A pin that meets a top-level register over one wire gets the period less
  240 ps, a quarter of the period, which the partition keeps for its own
  register, buffer and uncertainty. The top's wire and logic get the rest.
  Outputs keep 260 ps, because the key registers sit with the capture
  logic up to 100 um from the north edge, and the routed partition met
  the 240 ps share by 1.6 ps only.

==========================  ========  ======  =========  ==========
Partition ports             Top side  Top     Allowance  Partition
==========================  ========  ======  =========  ==========
``mac_*``                   port      420     80         500 in
``tx_*``                    port      380     100        480 out
``scan_*`` in func          port      480     80         560 each
``scan_*`` in shift         port      5000    80         5080 each
``scan_en``, layout file    port      480     80         560 in
outputs to the top          register                     700 out
inputs from the top         register                     720 in
==========================  ========  ======  =========  ==========

The outputs to the top are ``req_valid``, ``req_slot``, ``req_key``,
``cancel_valid``, ``cancel_slot`` and ``event_pulse``. The inputs from the
top are ``rst_core_n`` (from the top's reset pipeline), ``req_grant``,
``cancel_done``, ``rsp_*`` and ``cfg_*``. All of these are at the north
edge.

The ``mac_*`` allowance covers the input buffer and a few microns of wire,
since every partition reaches the south die edge. The ``tx_*`` allowance
covers the 45 um crossing of the top band and an output buffer. The
partition's inputs are driven by a ``BUFx4_ASAP7_75t_R`` and its outputs
carry 10 fF, the wire to the top's first buffer.

Hold at ``mac_*`` and the chain inputs counts from 40 ps before the mean
clock arrival, not from it. These pins meet the die's pins with no
top-level logic between, so the top's tree cannot absorb the skew between
its own registers and the partition's input registers, which were clocked
up to 35 ps after the top's registers at FF when the top was first routed.

A top-level path through a partition pin then closes if each side meets
its own budget. For ``mac_*``, for example, the outside takes 420, the top
80 and the partition at most 960 - 30 - 500 = 430, which adds up to the
period less its setup margin.

Clock-domain crossings
----------------------

Only the AHB-Lite bridge joins the two clocks. The fabric side raises a
request and holds the address, write flag and write data until the core
side acknowledges. The request crosses into ``clk_core`` through a
``ctp_sync`` synchronizer, and the core captures the held data only after
the synchronized request is seen. The acknowledge, with the read data held
behind it, and the core reset state cross into ``clk_fabric`` through
``ctp_sync`` in the same way.

These paths are bounded with ``set_max_delay -ignore_clock_latency`` to
960 ps, one core period, in both directions, and their hold checks are
removed with ``set_false_path -hold``. The bound keeps held data ahead of
its synchronized request, and hold has no meaning between unrelated
clocks. No full false path or clock group is used, so every crossing keeps
a bound. The sign-off configuration lists each synchronizer and the held
data behind it.

Scan
----

Scan ports stand in the RTL, with ``scan_out`` tied low until the chains
are stitched during layout, and they are constrained in every mode.
Chains ``2p`` and ``2p+1`` of the top belong to partition ``p``, chains 16
and 17 are the top's ``clk_core`` chains, and chain 18 is its
``clk_fabric`` chain. No chain mixes clock domains.
