Cymbal-CTP design plan
======================

Cymbal-CTP parses the headers of eight 100GbE ports as their beats arrive, sends one lookup per frame to a forwarding engine on the far side of the die, holds each frame until its verdict returns, and releases the frames toward the switch fabric in arrival order. It is built on ASAP7 for 1.172 GHz and signed off at that grade and at 1.042 GHz, as eight identical hardened partitions (``ctp_port``, instances ``u_port0`` to ``u_port7``, port 0 at the west) under one top level (``cymbal_ctp``). The ports and registers are specified in the interface document, and this document covers how the block is built.

Rates and clocks
----------------

A 100GbE port delivers 128-bit beats at 781.25 MHz. The core clock ``clk_core`` runs faster than that, so that each port can accept one beat and release one beat per cycle and a frame held for its verdict drains faster than the next one arrives. The block comes in two speed grades, described below: 1.042 GHz (960 ps), four thirds of the beat rate, and 1.172 GHz (853 ps), three halves of it. A 64-byte frame with its 20 bytes of preamble and gap occupies 6.72 ns on the wire, which is seven core cycles at 960 ps, so line rate for minimum-size frames is four beats in every seven cycles at that grade.

``clk_fabric`` runs at 500 MHz and clocks only the AHB-Lite bridge. It is asynchronous to ``clk_core``. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high.

============  ===============  ===========================  ==================
Clock         Period           Setup uncertainty            Hold uncertainty
============  ===============  ===========================  ==================
clk_core      853 or 960 ps    30 ps                        8 ps
clk_fabric    2 ns             60 ps                        8 ps
shift (both)  10 ns            as in ``func``               8 ps
============  ===============  ===========================  ==================

Setup is closed at SS (0.63 V, 100 C) with 5% on-chip variation, and hold at SS and FF. The macros have only a typical timing view, so they take a 10% derate and every figure that depends on them is an estimate.

Speed grades
------------

One layout serves both grades. It is built for 1.172 GHz and signed off at 853 ps and again at 960 ps, so a chip built for the 1.042 GHz macro takes this one with no floorplan change: the outlines, pins, grids and bump points are those of release 1.0. Every cycle count is the same at both grades, so latencies in nanoseconds scale with the period.

====================================================  ===============  ===============
Figure                                                1.042 GHz        1.172 GHz
====================================================  ===============  ===============
``clk_core`` period                                   960 ps           853 ps
core cycles in one beat time (1.28 ns)                4/3              3/2
drain of a held frame in each beat time               a third of a     half a beat
                                                      beat
lookup request after its key, bound of 8 cycles       7.68 ns          6.82 ns
release after its verdict, 5 cycles uncontended       4.80 ns          4.27 ns
release after its verdict, bound of 10 cycles         9.60 ns          8.53 ns
core reset state held toward the bridge, at least     2.88 ns          2.56 ns
time inside after a ``mac_`` input                    510 ps           403 ps
time inside before a ``tx_`` output                   550 ps           443 ps
time inside on a ``lkp_`` path                        430 ps           323 ps
macro power estimates, 128x64 and 32x46               1.5, 0.6 mW      1.69, 0.68 mW
block power on the workload at TT, release 1.3.1      210.8 mW         236.7 mW
worst static drop, top and partition, release 1.3.1   1.56%, 0.66%     1.75%, 0.75%
====================================================  ===============  ===============

The specification's port budgets (``mac_`` 420 ps, ``tx_`` 380 ps, ``lkp_`` 500 ps, ``ahb_`` 900 ps) are set by wires and logic outside the block and stay the same in ps, so at 853 ps every path through them has 107 ps less inside the block. The partitions' budgets at 853 ps are derived in the constraints document. SLVT cells close the difference where the layout needs them, under the cap of 28% of cells at each level. Power rises with the clock: the workload spaces 64-byte frames seven cycles apart, which is 112.5 Gb/s a port at 853 ps, so the power and drop of that run are upper estimates for line rate at that grade. The measured figures are those of the release build of release 1.3.1 (record 029), one layout timed and run at each period.

Partition
---------

Every partition input and output is registered at the partition boundary, so the top sees only register-to-register paths with one wire between them. The data flows north through the partition.

=====================  =======================================================================================
Unit                   Function
=====================  =======================================================================================
``ctp_ingress``        input register, framing, beat counter, port enable, the accept decision at frame start
``ctp_parser``         Ethernet, up to two VLAN tags, IPv4, IPv6, TCP and UDP, and the L2, L3 and L4 bases
``ctp_extractor``      one slot, instantiated ``NUM_SLOTS`` times, capturing 16 bits at a byte offset from a base
``ctp_keygen``         two key banks, the request register, completion and the grant handshake
``ctp_crc32``          pipelined FCS check over 128-bit beats with a partial last beat
``ctp_ipv4_csum``      IPv4 header checksum, options included
``ctp_length_check``   runt, over-length and IP-length checks, and the merge of all check results
``ctp_tracker``        32 entries in frame order, verdict store, cancel generation, in-order release and retire
``ctp_holdbuf``        circular buffer of 128 beats in two 128x64 macros
``ctp_egress``         head-verdict bypass, first-beat prefetch, beat stream, FCS hold-back and stomp
=====================  =======================================================================================

A frame takes a tracker slot, a key bank and the next free beat of the holding buffer at its first beat. The tracker entry holds the head pointer, beat count, last byte count and status bits, so the buffer holds only frame data. The release pointer passes a frame once it has left or been dropped. The retire pointer frees a slot only when its frame is released or dropped, its response has arrived if a request was issued, and its cancel, if any, has left the block. Slots are reused only in retire order, which also keeps tags unique among outstanding requests.

The extractor configuration is shared by all eight ports. Software writes shadow registers, and a write to COMMIT copies all of them to the active set in one core cycle. Each port samples the active set at a frame's first beat. Eight per-port copies would add 768 wires to the top band.

Top level
---------

=========================  ==================  ===============================================================
Unit                       Place               Function
=========================  ==================  ===============================================================
``ctp_lookup_arbiter``     band centre         round-robin grant of up to two requests a cycle among eight ports
``ctp_request_lanes``      band                two AND-OR lanes of 201 bits that gather the granted keys eastward
``ctp_channel_out``        band, east end      output register and skid buffer per channel
``ctp_cancel_merge``       band, east end      up to two cancels a cycle, each held while its request is in the top
``ctp_response_router``    band, east end      two-entry input buffer per channel, two broadcast buses westward
``ctp_regs``               band                configuration registers
``ctp_counters``           band                64 event counters of 32 bits
``ctp_ahb_bridge``         band, west end      AHB-Lite slave on ``clk_fabric``, four-phase handshake to the core
``ctp_reset``              band                input registers of both resets and the core reset pipeline
=========================  ==================  ===============================================================

The lanes carry a register at the band centre for ports 0 to 3, and the grant for ports 4 to 7 is delayed by one cycle to match, so no point of the band carries more than two keys. The arbiter grants only when the channel register and its skid buffer are sure to have room, so ``lkp_req_ready`` never reaches the arbiter combinationally.

Each response bus is driven from its channel's buffer head straight from registers, with a per-port valid from a port field decoded when the response enters the buffer, because the bus runs about 450 um to port 0 with no register on the way. When both heads are for one port, the older goes, and of two heads taken at one edge the one with a response waiting behind it, then channel 0. The head that lost stays on its bus and goes first in the next cycle, and a response that arrives behind it waits one cycle in the spare entry.

Each event pulse adds into the low four bits of its counter at once, and the upper 28 bits take the carry in the counter's turn, which comes once in eight cycles, so no adder chain lies behind the event pulses. A read returns the exact count. The cancel merge's round-robin pointer moves on by one port every cycle, which keeps it off the path through the picks, and its hold term is computed a cycle ahead from the incoming cancel. The configuration is registered once more in the band on its way to the partitions, about 500 um from the registers to port 7.

Latency budget
--------------

Cycle 0 is the edge that samples the key-completing beat at ``mac_`` for a request, and for a release the later of the edge that samples the verdict at ``lkp_rsp_`` and the edge that samples the frame's second beat at ``mac_``.

====  ==============================================  ====  =============================================
Edge  Lookup request                                  Edge  Release
====  ==============================================  ====  =============================================
0     ingress register (partition, south)             0     response input buffer (band, east end)
1     slot capture into the request register          1     partition response register
2     arbiter grant (band centre)                     2     tracker update, head verdict
3     lane register, ports 0 to 3; delayed grant      3     release decision, first beat from prefetch
4     channel output register (band, east end)        4     ``tx_`` output register
====  ==============================================  ====  =============================================

A request is first sampled at the pins at cycle 5 without contention. Eight ports that complete their keys in one cycle, with one request a port, are granted two at a time, so the last leaves at cycle 8, which is the bound. A release is first sampled at cycle 5. A second verdict for the port taken in cycles -3 to 0 adds one cycle, and a 64-byte predecessor that has its verdict but has not yet left adds up to four, which gives the bound of 10. Each further verdict for the port in those cycles adds up to one more, and each earlier frame dropped at the head after cycle -3 up to three, because the egress skips a dropped frame's beats before it reads the next frame's first beat.

Memories
--------

=========================  =============  ============================================================  =====================
Macro                      Per partition  Use                                                           Wrapper
=========================  =============  ============================================================  =====================
``fakeregfile_128x64``     2              beats awaiting verdicts, one beat across both at one address  ``ctp_sram_128x64``
``fakeregfile_32x46``      1              verdict per tracker slot                                      ``ctp_sram_32x46``
=========================  =============  ============================================================  =====================

The kit's simulation models of these macros have the wrong ports, so the project has its own models written from the Liberty pins (``macros/``). Both are synchronous-read register files, and no word is read in the cycle it is written. Write masks are tied to all ones in the wrappers.

Resets
------

Both resets are asserted and released synchronously by the chip's reset controller, so the block has no reset synchronizers and the cycle in which each port accepts again is exact. ``rst_core_n`` is registered at its input, registered again at the band centre, and registered a third time at each partition's boundary. The top's own core logic uses a third stage of its own, so every unit leaves reset at the same edge. The bridge takes ``rst_fabric_n`` directly as its synchronous reset, so that a transfer in the first cycle after HRESETn rises is taken as AHB-Lite requires.

The bridge uses a four-phase handshake. A core reset drops the request at once, and the core side acts only on a request that it has seen low since its reset ended. A fabric reset leaves a raised request up until its acknowledge arrives, so every handshake completes. The fabric side learns the core's reset state through a synchronizer and answers ERROR while the core is in reset. The bridge therefore recovers when either side is reset alone.

The core's reset state is held low toward the bridge for the reset and three core cycles more, at least 2.88 ns at 960 ps and 2.56 ns at 853 ps. Both are longer than the 2 ns fabric period, so the fabric synchronizer sees even a one-cycle pulse and an access waiting on the core ends with ERROR. The core reset must still last at least 16 ``clk_core`` cycles for the engine's sake. The engine, reset by the same signal, is still in reset when the block's last request leaves, at edge A+3 at the latest, since E comes at A+16 or later. After a fabric reset the bridge raises a new request only when its old request has fallen and it sees the core's acknowledge low, so the first access cannot take the acknowledge of the one that the reset cut. The address phase is captured in registers of the fabric side alone, and the registers that cross to the core load only as a request rises, so a cut write that the core completes writes its own data to its own address.

Design for test
---------------

Every register is a scan flop with a synchronous reset. A partition has two chains and the top has three, two on ``clk_core`` and one on ``clk_fabric``, so no chain mixes clock domains and no lock-up latch is needed. The top's ``clk_core`` flops are shared out so that the 18 core chains come out near one length: a segment of them goes ahead of each partition chain, from its ``scan_in`` port, and the rest form chains 16 and 17. Scan ports stand in the RTL with their outputs tied low, flops are swapped for scan flops after the floorplan, and the chains are stitched by location after the first global placement. Register banks loaded under an enable are clocked through the clock-gate wrapper, whose test enable is ``scan_en``.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a functional change after tape-out
can be made in metal alone. The pool is sized for a change like that of release 1.1, about
40 gates and two flops, anywhere in the standard-cell area from the clusters within 50 um.
Clusters of 20 cells, each holding every common kind with its own tie cells and one scan flop
kept off the chains, stand on a grid over the partition's core (14 clusters) and the top's
band (40 clusters), so that every standard cell has a complete cluster within 25 um, x
distance plus y distance. The floorplan document derives the grid and gives the checks.

Power
-----

A partition's grid has M1 and M2 rails under the rows, M5 and M6 straps, and M5 straps over the macros' M4 pins, with its supply pins on M6. The top has M8 and M9 straps over the whole die, tied down to the partitions' M6 pins and to its own M5 and M6 straps in the band and the south strip, and is fed at the chip's bump points on a 40 um grid. The specification allows 3% static IR drop per rail. Because the drops of the two levels add, the budget is split into 1% for the partition, fed at its M6 pins, and 2% for the top, fed at the bumps. The IR analysis takes 1.5 mW for each 128x64 macro and 0.6 mW for each 32x46 macro, which are estimates.

Budgets
-------

=================================  ============================  ============================
Budget                             Partition                     Top
=================================  ============================  ============================
cells (estimate)                   25,000                        14,000
utilization at placement           56%                           set by the band
IR drop per rail                   1%                            2%
SLVT share of cells                under 28%                     under 28%
routing layers                     M1 to M6                      M1 to M7, M8 and M9 for power
placed setup slack at SS           within 5% of 853 ps           within 5% of 853 ps
=================================  ============================  ============================

Outline
-------

The outline is derived from the measured areas of the netlists at RTL freeze. A
partition's core holds its cells, with every flop counted as its scan flop and 5% more for
taps, the scan enable tree and placement repairs, plus its three macros, at the
specification's 56% utilization:

.. math::

   A_{core} = \frac{1.05 \times 2{,}881 + 664}{0.56} = 6{,}588\ \mu m^2

At the plan's 7:3 shape this gives a core of 53.136 x 124.200 um, rounded to the track and
row grids, and a partition of 54.000 x 125.280 um with its margins. The partition placed at
55.7% in release 1.0, and at 56.1% with its spares in release 1.2. The core is fixed at this
size in the partition's settings.

The top stands the eight partitions in one row, 4.032 um apart, which is 460.224 um, with
about 4 um at each end. Above the row lie one gap and a band of 40 um, which the routed top
needs for the signals at its centre and the band's own cells, and below it a strip of five
rows for the MAC pins' buffers, one row of keep-out and a 0.54 um margin. The floorplan
document gives each term.

=====================  ==========================  ======================
Level                  Die                          Ratio
=====================  ==========================  ======================
``ctp_port``           54.000 x 125.280 um          partition, 7:3 core
``cymbal_ctp``         469.440 x 172.260 um         2.73 to 1
=====================  ==========================  ======================
