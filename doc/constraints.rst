Timing constraints
==================

Cymbal-CTP is constrained level by level, grade by grade and mode by mode.
The block is built for the 1.172 GHz grade (853 ps) and the same layout is
signed off again at the 1.042 GHz grade (960 ps). Each level has a
functional mode (``func``) and a scan shift mode (``shift``) at each grade,
and one layout file that the flow reads. All times are in ps and all loads
in fF, the units of the ASAP7 libraries. Port delays count from the mean
clock arrival at the registers, which the sign-off helper
``at_mean_arrival`` gives once the clock tree is built, and from the ideal
clock before.

Files
-----

=============================  =========  =====  =====  ==========================
File                           Level      Grade  Mode   Read by
=============================  =========  =====  =====  ==========================
``ctp_port_fast_func.sdc``     partition  853    func   synthesis, views, sign-off
``ctp_port_fast_shift.sdc``    partition  853    shift  sign-off
``ctp_port_func.sdc``          partition  960    func   sign-off
``ctp_port_shift.sdc``         partition  960    shift  sign-off
``ctp_port_fast_flow.sdc``     partition  853    both   the layout flow
``cymbal_ctp_fast_func.sdc``   top        853    func   synthesis, views, sign-off
``cymbal_ctp_fast_shift.sdc``  top        853    shift  sign-off
``cymbal_ctp_func.sdc``        top        960    func   sign-off
``cymbal_ctp_shift.sdc``       top        960    shift  sign-off
``cymbal_ctp_fast_flow.sdc``   top        853    both   the layout flow
=============================  =========  =====  =====  ==========================

The layout file is the functional file of the 853 ps grade with ``scan_en``
left free and given an input delay. The floorplan, spare and scan stages
read it, and so do the timing views, which then carry the checks of
``scan_en`` for the level above. None of these repairs timing. Placement,
clock tree, routing and the top's ECO read the functional file, which
holds ``scan_en`` at 0 by case analysis, so no stage repairs the setup or
hold of the paths from ``scan_en``. Its buffer tree is built by the scan
stage and kept by the later stages, and the top's ECO only strengthens the
buffers at the partitions' pins and repairs slew on its nets. The shift
files give ``scan_en`` an input delay on each clock, so sign-off times it
in the shift mode at both levels and both grades, and flat timing across
both levels in its shift sessions. Each grade has its own design description
(``designs/LEVEL_fast.json`` at 853 ps, ``designs/LEVEL.json`` at 960 ps),
from which the sign-off command takes the clock period for the bench and
the power run.

Clocks
------

==============  ===========  ===========  =============  =============  ===============
Clock           func, 853    func, 960    shift period   setup margin   hold margin
==============  ===========  ===========  =============  =============  ===============
``clk_core``    853          960          10000          30             8
``clk_fabric``  2000         2000         10000          60             8
==============  ===========  ===========  =============  =============  ===============

The two clocks are asynchronous. ``clk_fabric`` clocks the AHB-Lite bridge
alone, and the partitions see ``clk_core`` only. Cells and nets are derated
by 5% early and late for on-chip variation. The register-file macros have a
typical view only, so their cells are derated by 10%.

Top-level budgets
-----------------

The specification gives the budgets of the four interfaces, the same in ps
at both grades. The other ports of the top get half the period of their
clock, which covers the registers of the chip's reset controller and the
tester and their wires.

==================  =====  ==========  ==========  ==========  ==========  ===============
Ports               Edge   Clock       func, 853   func, 960   shift       Driver or load
==================  =====  ==========  ==========  ==========  ==========  ===============
``mac_*``           south  clk_core    420 in      420 in      420 in      BUFx4
``tx_*``            north  clk_core    380 out     380 out     380 out     5
``lkp_*``           east   clk_core    500 each    500 each    500 each    BUFx4, 10
``ahb_*``           west   clk_fabric  900 each    900 each    900 each    BUFx4, 5
``rst_core_n``      any    clk_core    426 in      480 in      5000 in     BUFx4
``rst_fabric_n``    any    clk_fabric  1000 in     1000 in     5000 in     BUFx4
``scan_*[17:0]``    any    clk_core    426 each    480 each    5000 each   BUFx4, 5
``scan_*[18]``      any    clk_fabric  1000 each   1000 each   5000 each   BUFx4, 5
``scan_en``         west   both        held at 0   held at 0   5000 in     BUFx4
==================  =====  ==========  ==========  ==========  ==========  ===============

Every input is driven by a ``BUFx4_ASAP7_75t_R``, clocks included. The
shift files keep the functional budgets of the data ports, because the
macros stay in use while the chains shift. At 853 ps the specification's
budgets leave 403 ps inside the block after a ``mac_`` input, 443 ps
before a ``tx_`` output and 323 ps on each ``lkp_`` path.

In the shift files ``scan_en`` has the same delay against ``clk_core`` and
``clk_fabric``, and its hold counts from each clock's mean arrival. Its
launch on one clock toward the other clock's registers falls under the
crossing bound described below.

Partition budgets
-----------------

Every partition input and output is registered at the partition boundary,
and the top joins the partitions to its own ports and registers. The
budgets are derived once, at 853 ps, from the wiring on each side of the
boundary, and the 960 ps set gives the partition no less time inside on
any port, so that a layout that meets the faster grade meets the slower
one too.

* A pin that passes straight through the top (``mac_*``, ``tx_*``, the
  partition's scan pins) gets the top's budget plus an allowance for the
  top's port buffer and wire. The top's part of these paths is wire alone,
  which does not get faster with the clock, so these budgets keep their
  ps and the partition's inside time is 107 ps shorter at 853 ps.
* A pin that meets a top-level register over one wire shares the 107 ps
  between the levels. The partition gives up 40 ps and the top 67 ps. The
  partition's side of these paths is a boundary register and one buffer
  from the pin, within 125 um of the north edge, while the top's side runs
  up to 450 um from the band's east end to port 0 and 250 um from the
  arbiter. With 170 ps inside on inputs and 190 ps on outputs, the routed
  partition met its input paths with 12.7 ps to spare at sign-off
  (run 107).

==========================  ========  ======  =========  ============  ============
Partition ports             Top side  Top     Allowance  853 ps        960 ps
==========================  ========  ======  =========  ============  ============
``mac_*``                   port      420     80         500 in        500 in
``tx_*``                    port      380     100        480 out       480 out
``scan_*`` in func          port      426     80         506 each      560 each
``scan_*`` in shift         port      5000    80         5080 each     5080 each
``scan_en``, layout file    port      426     80         506 in
``scan_en`` in shift        port      5000    80         5080 in       5080 in
outputs to the top          register                     633 out       700 out
inputs from the top         register                     653 in        720 in
==========================  ========  ======  =========  ============  ============

Inside the partition this leaves, at 853 ps and 960 ps, 323 and 430 ps
after a ``mac_`` input, 343 and 450 ps before a ``tx_`` output, 170 and
210 ps after an input from the top and 190 and 230 ps before an output to
the top. Each 960 ps budget is at most the 853 ps budget plus 107 ps.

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

Hold budgets follow the top's clock tree and wiring, at both grades:

* At ``mac_*`` and the chain inputs, hold counts from 20 ps before the
  mean clock arrival. These pins meet the die's pins with no top-level
  register between, so the top's tree cannot absorb the skew, and the
  partitions' registers were clocked up to 16 ps after the top's mean at
  FF in the flat timing of release 1.2.
* At the inputs from the top, hold counts from 30 ps after the mean,
  because the top launches them from its own registers through its port
  wiring, which takes more than that at FF. The top's hold check, which
  reads the partition's timing view, and flat timing across both levels
  hold the top to it.
* At ``scan_en`` in the shift files, hold counts from the mean, because
  the pin is driven through the top's buffer tree.

At 853 ps a hold budget of 40 ps before the mean at ``mac_*`` and 0 at
the inputs from the top, which release 1.2 used, gave these paths up to
nine hold buffers, 260 ps at SS, and the routed partition missed setup by
2.7 ps (runs 105 and 106).

A top-level path through a partition pin then closes if each side meets
its own budget. For ``mac_*`` at 853 ps, for example, the outside takes
420, the top 80 and the partition at most 853 - 30 - 500 = 323, which adds
up to the period less its setup margin.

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
one core period of the mode, in both directions: 853 or 960 ps in the
functional files and the 10,000 ps shift period in the shift files, where
the same physical paths are held to the grade's period by the functional
mode. Their hold checks are removed with ``set_false_path -hold``. The bound keeps held data ahead of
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
