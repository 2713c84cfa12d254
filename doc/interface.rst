Cymbal-CTP interface
====================

Cymbal-CTP receives the beats of eight 100GbE ports, builds one lookup key per frame, sends the key to a forwarding engine, and releases each frame with its verdict toward the switch fabric in the order in which it arrived. This document specifies what you see at the block's ports and registers. It is written so that you can verify the block from it without reading the RTL. It describes release 1.3.1, which behaves at the ports as releases 1.2.1 and 1.3 do, and the last section gives the rules in which earlier releases differ.

Clocks and conventions
----------------------

============  ===============  ===========================================================
Clock         Period           Ports
============  ===============  ===========================================================
clk_core      853 or 960 ps    ``mac_``, ``tx_``, ``lkp_``, ``rst_core_n``
clk_fabric    2 ns             ``ahb_``, ``rst_fabric_n``
============  ===============  ===========================================================

The block is sold in two speed grades, 1.172 GHz (853 ps) and 1.042 GHz (960 ps), from one layout. They differ in timing alone: the period of ``clk_core`` and the time that follows from it. Every rule of this document, every cycle count and both latency bounds hold at both grades, as does every port budget in ps. A bound of 8 cycles is 6.82 ns at 853 ps and 7.68 ns at 960 ps, and one of 10 cycles 8.53 ns and 9.60 ns. The core holds its reset state toward the AHB-Lite side for three ``clk_core`` cycles after the reset, at least 2.56 ns at 853 ps and 2.88 ns at 960 ps, which is longer than a ``clk_fabric`` period at either grade, so the rules under Resets hold at both.

The two clocks are asynchronous. Every signal is sampled on the rising edge of its clock. Per-port buses are packed with port ``p`` in the slice ``[W*p +: W]`` for a field of ``W`` bits, and per-channel buses with channel ``c`` in ``[W*c +: W]``. Byte ``i`` of a 128-bit beat is ``data[8*i +: 8]``, and byte 0 is the first byte on the wire.

Ports
-----

=====================  =====  =====  ====================================================================
Port                   Dir    Width  Meaning
=====================  =====  =====  ====================================================================
clk_core               in     1      core clock
rst_core_n             in     1      core reset, active low, asserted and released synchronously to clk_core
clk_fabric             in     1      AHB-Lite clock (HCLK)
rst_fabric_n           in     1      AHB-Lite reset (HRESETn), synchronous to clk_fabric
scan_en                in     1      scan shift enable, 0 in functional use
scan_in                in     19     scan chain inputs
scan_out               out    19     scan chain outputs
mac_valid              in     8      beat present
mac_start              in     8      first beat of a frame
mac_end                in     8      last beat of a frame
mac_error              in     8      MAC error for the frame, on any of its beats
mac_bytes              in     8x4    valid bytes in the last beat, 0 meaning 16; ignored on other beats
mac_data               in     8x128  beat data
tx_valid               out    8      beat present
tx_start               out    8      first beat of a frame
tx_end                 out    8      last beat of a frame
tx_error               out    8      frame stomped or truncated, with ``tx_end``
tx_bytes               out    8x4    valid bytes in the last beat, 0 meaning 16; 0 on other beats
tx_data                out    8x128  beat data
tx_desc                out    8x45   verdict bits 44 to 0, valid with ``tx_start``
lkp_req_valid          out    2      lookup request present
lkp_req_ready          in     2      engine accepts the request
lkp_req_tag            out    2x8    tag {port, tracker slot}
lkp_req_key            out    2x192  lookup key
lkp_cancel_valid       out    2      cancel present, one cycle per cancel
lkp_cancel_tag         out    2x8    tag of the cancelled request
lkp_rsp_valid          in     2      response present
lkp_rsp_ready          out    2      block accepts the response
lkp_rsp_tag            in     2x8    tag of the answered request
lkp_rsp_verdict        in     2x46   verdict; bit 45 drops the frame, bits 44 to 0 become the descriptor
ahb_hsel               in     1      HSEL
ahb_haddr              in     12     HADDR[11:0]
ahb_htrans             in     2      HTRANS
ahb_hwrite             in     1      HWRITE
ahb_hsize              in     3      HSIZE
ahb_hwdata             in     32     HWDATA
ahb_hready             in     1      HREADY
ahb_hreadyout          out    1      HREADYOUT
ahb_hresp              out    1      HRESP
ahb_hrdata             out    32     HRDATA
=====================  =====  =====  ====================================================================

MAC ingress
-----------

A frame is a sequence of beats on one port: the first has ``mac_start``, the last has ``mac_end``, and a frame of one beat has both. Every beat but the last carries 16 bytes. ``mac_valid`` may be low between beats of a frame, and there is no backpressure. A frame's bytes include its FCS, which is its last four bytes.

The MAC must keep the framing. If it does not, a beat with ``mac_valid`` and without ``mac_start`` outside a frame is discarded, and a beat with ``mac_start`` inside a frame is taken as the next beat of the open frame, which then counts as having a MAC error.

A port that is disabled in ``PORT_ENABLE`` when a frame's first beat arrives ignores the whole frame and counts nothing. The enable is sampled at the first beat only, so a frame in progress completes normally when its port is disabled.

Parsing
-------

The parser finds three layers in each frame.

======  ===================================================================================================
Layer   Base byte and presence
======  ===================================================================================================
L2      Base 0. Always present.
L3      The EtherType is at bytes 12 and 13. If it is 0x8100 or 0x88A8, a tag follows and the EtherType moves on
        by four bytes. At most two tags are parsed, so a third tag makes L3 absent. L3 is present when the final EtherType is 0x0800 (IPv4) or
        0x86DD (IPv6), and its base is 14, 18 or 22 bytes.
L4      Present when L3 is IPv4 with protocol 6 or 17 and a fragment offset of zero, or IPv6 with next header
        6 or 17. Its base is the L3 base plus four times the IHL for IPv4, and plus 40 for IPv6. Extension
        headers are not followed. An IPv4 header with an IHL below 5 has no L4, and neither has a later
        fragment, whose offset (the low 13 bits of bytes L3 base + 6 and + 7) is not zero. A first fragment
        keeps its L4. An IPv4 header whose version is not 4 has no L4 either.
======  ===================================================================================================

The version field of an IPv4 header is the high four bits of the byte at the L3 base. The block checks it because *Requirements for IP Version 4 Routers* (RFC 1812), section 5.2.2 (IP Header Validation), says that a router must check that the version number is 4. A header with any other version is handled exactly like one whose IHL is below 5. It has no L4, and it fails the IPv4 header check. The version is in the same byte as the IHL, so a version error becomes known in the same cycle as an IHL error and takes the same row under Errors.

Extractor slots and the key
---------------------------

The block has ``NUM_SLOTS`` extractor slots (16 in this build). Each slot is configured with a layer and a byte offset from 0 to 63 (register ``SLOT_k``). A slot captures the two bytes at positions ``b`` and ``b + 1`` of the frame, where ``b`` is the layer's base plus the offset, and its value is ``{byte b, byte b+1}``, byte ``b`` in bits 15 to 8. The two bytes may lie in different beats. Both must lie inside the frame, FCS included. A slot that captures nothing reads zero.

A slot is complete with the first of these beats:

- the beat that carries byte ``b + 1``;
- the beat that shows its layer absent, which is the beat that carries the last byte of the final EtherType for L3, and the beat that carries the IPv4 protocol byte (L3 base + 9) or the IPv6 next-header byte (L3 base + 6) for L4, whether the protocol, the version, the IHL or the fragment offset makes it absent; an absent L3 also makes L4 absent in the same beat;
- the end beat.

A slot set to layer 3 (off) reads zero and is complete with the first beat. The key is complete with the beat that completes its last slot, so it is complete by the end beat at the latest.

The key has twelve 16-bit words, word ``k`` in bits ``16k+15`` to ``16k``. Word ``k`` holds slot ``k`` for ``k < NUM_SLOTS``, and zero above that. With more than twelve slots, slot ``12 + k`` is XORed into word ``k``.

Each port samples the active slot set, ``PORT_ENABLE`` and ``MAX_LENGTH`` at a frame's first beat and uses them for the whole frame.

Frame checks
------------

A frame has an error if any of these holds.

=============  ============================================================================================
Check          Failing condition
=============  ============================================================================================
MAC            ``mac_error`` on any beat of the frame, or broken framing as described above.
FCS            The CRC-32 of IEEE 802.3 over all bytes but the last four differs from the last four bytes
               taken least significant byte first.
IPv4 header    For an IPv4 frame, the ones' complement sum of the IHL x 4 header bytes, in 16-bit words, is
               not 0xFFFF; or the IHL is below 5; or the version is not 4; or the frame ends inside the header.
Runt           The frame is shorter than 64 bytes.
Over length    The frame is longer than ``MAX_LENGTH`` bytes.
IP length      For an IP frame, let ``n`` be the L3 base plus the IPv4 total length (or 40 plus the IPv6
               payload length) plus 4. The check fails when ``n`` is larger than the frame length, or when
               the frame is longer than 64 bytes and ``n`` is smaller than the frame length. For an IPv4
               frame of any length and tag depth it also fails when the total length is smaller than IHL x 4
               (release 1.2.1 on).
=============  ============================================================================================

Every check is final within four cycles of the frame's end beat. Some are known earlier, and the outcome depends on when an error becomes known, as set out under Errors.

Lookup
------

Each accepted frame that completes its key with no error known issues one lookup request. Its tag is ``{port, slot}``, where ``slot`` is the frame's tracker slot (0 to 31). A request is presented on either channel with ``lkp_req_valid`` and holds tag and key until the engine takes it with ``lkp_req_ready``. Up to two requests leave per cycle. ``lkp_req_valid`` never falls without a transfer, and no tag is presented again while its request is outstanding.

Requests of one port leave in the order of their frames. Ports are served round-robin. While both channels are ready, grants are shared equally and no port waits behind another for more than three cycles. Each channel holds up to four granted requests, and a port with a request waiting in a channel sends no other until it leaves, so while one channel's ``lkp_req_ready`` stays low up to four ports wait for it.

A request leaves within 8 cycles of the key-completing beat when the channels are ready: counting the edge that samples that beat at ``mac_`` as cycle 0, the first edge that samples ``lkp_req_valid`` high with its tag is at cycle 8 or earlier. When the port's previous request was taken later than cycle -4, the bound is 7 cycles after the edge that took it, if that is later. Without other requests in flight it is at cycle 5.

The engine must return exactly one response for every request it took, cancelled or not, in any order and on either channel. ``lkp_rsp_ready`` is low only while the channel's input buffer is full or the core is in reset, and it never depends on ``lkp_rsp_valid`` in the same cycle. A response whose tag has no outstanding request is discarded. A response for a request that the engine has not yet taken is outside this specification. Two responses for one port that arrive in one cycle are passed on one after the other, in either order.

``lkp_cancel_valid`` is high for one cycle for each cancel, with the tag of a request that has already left the block. A tag gets at most one cancel per request. The engine must accept every cancel, and ignore it when it has already answered the tag. The tag is not reused until the response has arrived and the cancel, if any, has left.

A core reset does not reach the engine. You must clear the engine's state for this block whenever you reset its core, as set out under Resets, because a response that crosses a core reset would match a new frame.

Release
-------

Each port releases its frames on ``tx_`` in the order in which they arrived, skipping dropped frames. A released frame carries the same bytes as it arrived with, except where it is stomped, and ``tx_desc`` holds bits 44 to 0 of its verdict with ``tx_start``. ``tx_valid`` may fall inside a frame while the port waits for its beats to arrive or for its checks to become final. No beat that carries FCS bytes leaves before the frame's checks are final.

A frame's first beat leaves within 10 cycles of its verdict. Counting as cycle 0 the later of the edge that samples the response and the edge that samples the frame's second beat at ``mac_``, the first edge that samples ``tx_start`` high for the frame is at cycle 10 or earlier when the port's earlier frames have left, or have their verdicts and no more than four beats still to send. Each earlier frame dropped at the head after cycle -3 adds up to three cycles, and each verdict for the port beyond the second taken in cycles -3 to 0 adds up to one. Without such a predecessor, and when no two verdicts for one port (this one or any other) were taken in cycles -3 to 0, it is at cycle 5.

Errors
------

=================================================  ==============================================================
Error becomes known                                Outcome
=================================================  ==============================================================
before the lookup request would be issued          No request. The frame is dropped when it reaches the head.
after the request, before its response             One cancel once the request has left the block. A port sends
                                                   one cancel at a time, and a cancel still waiting behind the
                                                   port's previous one when its response arrives is not sent. The
                                                   frame is dropped when it reaches the head. Its response is still
                                                   taken.
after the response, before release is decided      The frame is dropped.
after release is decided                           The frame is stomped: its FCS bytes are replaced by the bitwise
                                                   inverse of the correct FCS, and ``tx_error`` is set with
                                                   ``tx_end``.
=================================================  ==============================================================

A frame whose verdict has bit 45 set is dropped and never reaches ``tx_``. A frame with both an error and a dropping verdict is counted once, as either drop.

Which row applies depends on internal timing, so a frame with an error may or may not have issued a request, and may or may not be cancelled when its response is already in the block. The port decides to release a frame about one cycle after the frame has its verdict at the head, which can be several cycles before its first beat leaves, so an error that becomes known in between stomps the frame rather than dropping it. A frame with an error is never forwarded without ``tx_error``.

Resources
---------

A frame takes a tracker slot (32 per port) and a key register (two per port) at its first beat. The key register holds the frame's key unchanged from the beat that completes it until its request leaves the partition, so a later frame never overwrites a key that waits for its grant. A frame's beats take space in the port's 128-beat holding buffer, except the first beat of the oldest frame once it has been read ahead for release, so a port holds up to 129 beats. A frame that finds no free slot or key register at its first beat is dropped whole, and counted as a drop for no resource. A beat that finds the holding buffer full overflows the frame. If the frame has not started to leave, it is dropped and counted as a drop for no resource, even if it also has an error, and a cancel follows as for a late error. If it has started, it is truncated: its last stored beat leaves as it arrived, with ``tx_end``, ``tx_error`` and ``tx_bytes`` = 0, its later beats are discarded, and it is counted as stomped. Slots and key registers free up in frame order.

A frame can be dropped at the head, by an error or by its verdict, while its beats are still arriving. Its later beats are then discarded, so they take no buffer space and never overflow. Its slot is freed only after its end beat has arrived and its checks are final, its response has been taken if a request was issued, and its cancel, if any, has left. The frame is counted once: as a drop for no resource if it overflowed earlier, and otherwise as the drop decided at the head (``drop_error`` if an error was known then, else ``drop_verdict``). An error or an overflow found later adds no count.

Registers
---------

The registers lie on the AHB-Lite port. They are 32 bits wide and are accessed only as whole words.

========  ==============  ======  =============  ======================================================================
Offset    Name            Access  Reset          Fields
========  ==============  ======  =============  ======================================================================
0x000     ID              RO      0x43545001     block identifier
0x004     PARAMS          RO      see fields     [7:0] NUM_SLOTS, [15:8] ports (8), [23:16] channels (2)
0x008     PORT_ENABLE     RW      0x000000FF     [7:0] enable of port 0 to 7
0x00C     MAX_LENGTH      RW      0x000005EE     [13:0] longest frame in bytes, FCS included (1518 at reset)
0x010     COMMIT          WO      0              writing 1 to bit 0 copies every SLOT_k to the active set; reads 0
0x040+4k  SLOT_k          RW      see fields     shadow slot ``k``, ``k < NUM_SLOTS``: [7:6] layer (0 L2, 1 L3, 2 L4,
                                                 3 off), [5:0] offset; reset layer 0, offset ``2k``
0x0C0+4k  SLOT_ACTIVE_k   RO      as SLOT_k      active slot ``k``
0x400+    COUNT_p_e       RO,     0              event counter ``e`` of port ``p`` at 0x400 + 32p + 4e; a write of any
32p+4e                    W clr                  value clears it
========  ==============  ======  =============  ======================================================================

Unused bits read as zero and ignore writes. Writes to ID, PARAMS and SLOT_ACTIVE_k are ignored with an OKAY response.

The counters are 32 bits wide and wrap.

===  ==================  =========================================================================================
e    Counter             Counts
===  ==================  =========================================================================================
0    frames_in           frames whose first beat was accepted on an enabled port
1    frames_out          frames that ended on ``tx_``, stomped and truncated ones included
2    lookups             lookup requests issued, counted as the port raises them, which can be before the engine
                         takes them
3    cancels             cancels that left the block
4    stomped             frames that ended with ``tx_error``
5    drop_error          frames dropped for an MAC, FCS, IPv4 header or length error
6    drop_resource       frames dropped for no slot, no key register or holding-buffer overflow
7    drop_verdict        frames dropped by their verdict
===  ==================  =========================================================================================

Once a port is idle, ``frames_in`` equals ``frames_out`` plus the three drop counters. An event reaches its counter within 8 core cycles.

Where requests meet
-------------------

==============================================  =====================================================================
Case                                            Outcome
==============================================  =====================================================================
two verdicts for one port in one cycle          both are passed, one after the other, in either order; a verdict
                                                waits one cycle for each verdict of its port taken no later than
                                                it, and one more when it arrives behind a waiting verdict on its
                                                channel, and verdicts of one port taken at different edges are
                                                passed in that order
a verdict and a late error in one cycle         the frame is dropped if it has not started, else stomped; a cancel
                                                may or may not be sent
a response and a cancel for one tag             the response is taken; the cancel is sent only after the request has
                                                left; the engine ignores a cancel for an answered tag
a counter event and a clear in one core cycle   the clear applies first, and the counter reads 1
a register write near a frame's first beat      for a COMMIT, PORT_ENABLE or MAX_LENGTH write, a frame whose first
                                                beat is sampled after the write's response has completed uses the
                                                new value, and one whose first beat comes during the access uses
                                                the old or the new one, whole, never a mix
two ports completing keys in one cycle          both are granted in one cycle, one on each channel
more than two cancels in one cycle              two leave per cycle, and the order among ports is free
a MAX_LENGTH or PORT_ENABLE write in a frame    the frame keeps the values sampled at its first beat
==============================================  =====================================================================

AHB-Lite access
---------------

The bridge is an AHB-Lite slave on ``clk_fabric``. It takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high, and holds ``ahb_hreadyout`` low while the core completes it, which takes a few fabric cycles for the clock crossing. IDLE and BUSY transfers get a zero-wait OKAY. An access gets a two-cycle ERROR response when its address is unmapped or not word aligned, when ``ahb_hsize`` is not 2 (word), or when the core is in reset.

Resets
------

Both resets are asserted and released synchronously to their clocks. Hold ``rst_core_n`` low for at least 16 ``clk_core`` cycles, and clear the engine's state for this block with the same reset, held as long. A shorter core reset is outside this specification, because the engine could then leave reset before a request that was already on its way to it. A fabric reset may be one cycle long. ``clk_fabric`` must run while ``rst_core_n`` is low, at power-up too. At other times it may stop while no AHB transfer is in progress.

The core acts on ``rst_core_n`` three cycles late. Let A be the first edge that samples ``rst_core_n`` low, and E the first edge that samples it high again.

- From A to A+2 the block runs on, and E is at A+16 or later. At every edge from A+3 to E+2 its core registers are cleared: frames in flight are lost, valid outputs are low, the configuration returns to its reset values and the counters to zero.
- A ``mac_`` beat is accepted at edge E+3 or later; beats sampled from A+3 to E+2 are discarded. A frame cut by the reset is lost and counts nowhere, and a frame that was leaving on ``tx_`` stops without ``tx_end``.
- ``lkp_rsp_ready`` is low after edge A+3 and first high after edge E+3, so the first response is taken at edge E+4.
- An AHB access whose address phase falls while the core is in reset, or is sampled at the first or second ``clk_fabric`` edge after edge E+3, ends with ERROR. One sampled at the third or fourth such edge may end either way, because the core's state crosses into ``clk_fabric`` through a synchronizer, and one sampled at the fifth or a later edge completes normally.
- An access that was waiting on the core when the core reset began ends with ERROR, unless the core answered it before edge A+3, in which case it may end with OKAY.

A fabric reset affects the AHB bridge alone. Traffic, registers and counters run on. While ``rst_fabric_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY. A transfer whose address phase is sampled at the first edge that samples ``rst_fabric_n`` high is taken. A write that was in progress when the fabric reset began may or may not take effect. If it does, it writes that access's data to that access's address, and no other register changes. Every access after the fabric reset gets its own response and read data, though the first can take more wait states while the old handshake completes.

Differences from earlier releases
---------------------------------

Release 1.3 adds the 1.172 GHz grade, release 1.3.1 changes the block's timing constraints alone, and neither changes anything at the ports. Release 1.1 added the IPv4 version check described under Parsing, and release 1.2 keeps it. Release 1.2.1 adds one rule, given below. Every other rule is as in release 1.0, and so are the counters and both latency bounds. A version error counts like any other IPv4 header error.

Release 1.2.1 adds the last sentence of the IP length check under Frame checks, which *Requirements for IP Version 4 Routers* (RFC 1812), section 5.2.2, asks for, since the total length must hold the header. The rule is decided with the frame's end, like the rest of the IP length check, so no error becomes known earlier or later than in release 1.2. A release 1.2 build does not check it and forwards a frame that breaks this rule alone, such as a 64-byte frame with padding. When you verify a 1.2 build, leave that sentence out.

A release 1.0 build does not check the version field. It parses and checks an IPv4 frame (final EtherType 0x0800) by its IHL, protocol and fragment offset whatever its version. A header whose version is not 4 therefore passes the IPv4 header check when its IHL is 5 or more, its checksum is good and the frame does not end inside it, and it has an L4 when its protocol and fragment offset give it one. When you verify a 1.0 build, leave the version out of the L4 rule under Parsing, the slot completion rule and the IPv4 header check.
