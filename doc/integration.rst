Integration notes
=================

Cymbal-CTP is delivered as one hard macro, ``cymbal_ctp``, with eight ``ctp_port``
partitions inside it. This document tells you what the chip must provide around it and
what you get from the repository. The ports and their behaviour are specified in the
interface document, and the plan gives the clocks, resets and budgets.

Hand-off views
--------------

``make views`` builds every level to GDS and writes the views into ``build/handoff``.

=====================  ========================================================================
File                   Content
=====================  ========================================================================
``LEVEL.gds``          layout, merged with the kit's cells (the SRAM macros have no layout)
``LEVEL.lef``          abstract, with pins and obstructions up to M7 and supply pins on M9
``LEVEL*.lib``         timing views at the slow, typical and fast corners, each written alone
``LEVEL.v``            routed netlist
``LEVEL.spef``         extracted parasitics of the routed layout
``LEVEL_*.sdc``        constraints of the functional and shift modes
=====================  ========================================================================

The SRAM macros have a typical timing view only, so every figure that depends on them is
an estimate.

Placement and pins
------------------

The macro is 469.440 x 172.260 um. ``mac_*`` pins are on the south edge, ``tx_*`` and
``rst_core_n`` on the north edge with ``clk_core`` at its middle, ``lkp_*`` on the east edge
and ``ahb_*``, ``clk_fabric``, ``rst_fabric_n`` and the scan controls on the west edge. The
east and west pins lie within the top 40 um of their edges. Each ``mac_*`` and ``tx_*`` pin
sits straight across the die edge from the partition that it serves, so the MAC and fabric
buses of port ``p`` leave the macro within its partition's 54 um column.

Power
-----

Supply the macro on its M9 straps, VDD and VSS alternating every 10 um. The sign-off drop
analysis feeds them at bumps on a 40 um grid of 12 columns and 4 rows, VDD and VSS alternating along each row and
from one row to the next, with four feed points on the strap under each 16 um pad. A
sparser bump grid raises the drop. The specification shares the 3% static drop between the
levels: 2% in the top's grid and 1% in a partition's. The partition meets its share
(0.66% in sign-off), and the project's estimate for the top at these bumps is 1.46% on VDD
and 1.50% on VSS.

The macro draws about 262 mW at the typical corner, an estimate: 25.4 mW for each
partition from its sign-off workload, most of it in the SRAM views, and 59 mW for the
top's own cells at an assumed activity of 0.2.

Clocks and resets
-----------------

``clk_core`` (960 ps) and ``clk_fabric`` (2 ns) are asynchronous. The macro's trees take
the insertion delay given by its timing views. Drive each reset synchronously to its clock.
Hold ``rst_core_n`` low for at least 16 ``clk_core`` cycles, and reset the forwarding
engine's state for this block with the same signal for as long, because a response that
crosses a core reset would match a new frame.

Forwarding engine
-----------------

The engine must take every request that ``lkp_req_valid`` shows once it raises
``lkp_req_ready``, return exactly one response for each taken request, cancelled or not,
on either response channel and in any order, and accept every cancel, ignoring one for a
tag that it has already answered. The lookup channels have a 500 ps budget each way at the
east pins, since the engine sits across the die.

Test
----

The macro has 19 scan chains, 2 per partition and 3 of its own (16 and 17 on
``clk_core``, 18 on ``clk_fabric``), shifted at 100 MHz with ``scan_en`` high. The scan
flops have only an inverting output, so the data is inverted at every flop of a chain.
