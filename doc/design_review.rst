Design review
=============

The plan was reviewed before any design work by working concrete cases through it: ordinary traffic, limits, errors and mode changes, and the budgets of area, pins and wiring. Each finding below was shown with a failing case and has been fixed in the plan. The last column names the test or run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A single port requests. Its valid is registered at edge 1, granted at edge 2, and the partition sees the grant only at edge 3, so the arbiter grants the same tag again and the request leaves twice. A late answer to the copy then lands in a reused slot.
     - High
     - A request counts as issued when valid rises. Valid and key hold until the grant is seen, valid then stays low for a cycle, and the arbiter masks a granted port until it sees valid low.
     - Tracker-pipeline Murphi model; bench run with back-to-back frames on one port; bench assertion of one request per tag outstanding.
   * - DR-2
     - An FCS error lands after the grant but before the partition sees it. If the request were withdrawn, the tracker would reuse the tag while the request and its answer are still in flight.
     - High
     - An error known before valid rises suppresses the request. A later error sends one cancel once the grant is seen, and the tracker still waits for the response.
     - Lookup-message Murphi model; bench run with late FCS errors timed into each cycle from key completion to grant.
   * - DR-3
     - ``lkp_req_ready`` is held low for 25 cycles with a request in the channel register. A late error in the partition then sends a cancel that leaves about 23 cycles before its request.
     - Medium
     - The cancel merge sits beside the channel registers and holds a cancel while a request with its tag is still in the top. The cancel handshake completes when the cancel leaves, and the slot retires only after that.
     - Lookup-message Murphi model with the lane register and skid buffers; bench run with ready held low and a late error; bench assertion that no cancel precedes its request.
   * - DR-4
     - A slot set to an L4 offset meets an ARP frame. The slot never captures, no request is raised, and the frame waits at the head for a verdict that cannot come, so the port stops.
     - High
     - A slot completes on capture, on its layer being found absent, or at the end beat, and reads zero if it captured nothing, so every key completes.
     - Bench run with non-IP frames, frames shorter than a slot's offset, and every slot set to each layer.
   * - DR-5
     - A core reset alone after a completed write leaves the fabric toggle at 1 and the core toggle at 0, so the write is replayed into the reset registers. An access started during the reset is reported complete, and an access in the first cycle after the fabric reset is lost behind a synchronizer.
     - High
     - A four-phase handshake that every fabric reset lets complete and a core reset drops, ERROR while the core is in reset, resets released synchronously, and the bridge reset taken straight from ``rst_fabric_n``.
     - Bench runs of each reset alone in mid-traffic, with an AHB access during the core reset and in the first cycle after each reset ends.
   * - DR-6
     - A 9,216-byte frame meets a slow verdict. The verdict and the buffer overflow land in the same cycles, so the frame can be started and then dropped, leaving ``tx_`` mid-frame.
     - High
     - The tracker alone decides between overflow and start in each cycle. Overflow before the start drops the frame; after it, the frame is truncated with ``tx_error`` on the last stored beat and counted as stomped.
     - Bench run with a jumbo frame and its verdict timed across the overflow cycle, checking that every ``tx_start`` has its ``tx_end``.
   * - DR-7
     - The 96 configuration bits take three AHB writes that land at least 12 core cycles apart, so at line rate every port builds a key from half old and half new slots.
     - Medium
     - Shadow registers and a COMMIT register that loads the active set in one core cycle. A port samples the active set at a frame's first beat.
     - Bench run that changes the slot layout under line-rate traffic and checks every key against the reference model.
   * - DR-8
     - The descriptor to the fabric was 46 bits wide while only verdict bits 44 to 0 are forwarded.
     - Medium
     - The descriptor is 45 bits. A dropped frame never reaches ``tx_``.
     - Bench check of the descriptor on every forwarded frame.
   * - DR-9
     - With the channel registers at the band centre, the band carries both lanes westward and both channel buses eastward, about 1,130 signals, which needs a 40 um band.
     - High
     - One-way lanes that run east with a register at the band centre, channel registers at the east end, and about 730 signals in a band first sized at 28 um. The band is now 40 um high and holds every top-level cell (DR-23).
     - Global-route overflow and congestion map of the top after its first placement; track count in the floorplan document.
   * - DR-10
     - 5,000 scan flops at 0.36 um2 take half of a 3,600 um2 cell estimate, leaving 0.089 um2 per gate, so the partition would start near 61% rather than 56%.
     - High
     - A first partition size of 60 x 140 um from 4,000 um2 of cells, recomputed from the first synthesis.
     - Utilization measured by the project's own script at the first placement; die outline set from measured areas at RTL freeze.
   * - DR-11
     - The top's own flops come to about 4,000, so a single top core chain would be 60% longer than a partition chain, and the west strip would be 79% full.
     - Medium
     - 64 counters (eight per port), two top core chains and one fabric chain (19 chains in all). The west strip was later removed (DR-23).
     - Cell count of the top at the first synthesis; chain lengths in the placement check.
   * - DR-12
     - Two verdicts for one port in one cycle: the router passes one and the other waits, and with a register stage on the broadcast the release took 11 cycles.
     - Medium
     - No register between the router and the partitions, so the release leaves at cycle 5 and has five cycles to spare for the collision and a streaming predecessor.
     - Release-latency figure of the workload run; bench run with two verdicts for one port in one cycle, in both orders.

Changes after the first review
------------------------------

The top's response router, event counters, cancel merge and configuration path were changed to close placed timing, and the key banks were made to free in frame order after the protocol model showed them falling out of order. The changed plan was reviewed again in the same way, from the requirements and the plan alone. Each finding below was shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - Two verdicts for port p arrive together and the one on channel 1 loses. A verdict for port q then arrives on channel 1 and takes its bus at once, so the losing verdict reaches its partition two cycles late, and with a four-beat predecessor its release could take 11 cycles against the bound of 10.
     - Medium
     - A head that loses stays on its bus and goes first in the next cycle. A response that arrives behind it waits one cycle in the spare entry.
     - Router assertions (a waiting head is not reloaded, a waiting response moves up at the next edge). Bench run ``verdicts``, whose DR-13 order answers two 64-byte frames of one port together, the older on channel 1, then another port's frame on channel 1, and holds the newer frame of the pair to 10 cycles.
   * - DR-14
     - A verdict for port q that waited behind another port's losing head meets a newer verdict for q on the other channel, and the newer one goes first, so q's verdict is two cycles late although q never had two verdicts in one cycle.
     - Medium
     - The older head goes first on a collision. Of two heads taken at one edge, the one with a response waiting behind it goes first, then channel 0.
     - Router assertion that a head that has waited never loses to a newer one. Bench run ``verdicts``, whose DR-14 orders add a newer verdict on channel 0 at the next edge to the DR-13 order, once for the waiting verdict's port and once for the pair's port. A second cycle of delay for the waiting verdict alone stays within the release bounds, so only the assertion catches it.
   * - DR-15
     - The plan did not say where a collision is resolved. If both buses showed a valid for one port, the partition could take the wrong one, deliver one verdict twice and lose the other.
     - High
     - The router gates each per-port valid with its own choice, so a port sees at most one valid in a cycle.
     - Router assertion that no port sees two valids in one cycle; the bench scoreboard, which fails on a lost or doubled frame.
   * - DR-16
     - The release bound of 5 cycles without a predecessor said nothing of a waiting verdict on the response channels.
     - Low
     - The interface now gives 5 cycles only with no other verdict for the port and no waiting verdict on either channel.
     - Release-latency figure of the workload run.
   * - DR-17
     - The interface said nothing of more than two cancels in one cycle, or of a MAX_LENGTH write during a frame.
     - Low
     - Both cases are now in the interface's table of meeting requests, and MAX_LENGTH is sampled at the first beat.
     - Bench run ``errors``, which writes a short MAX_LENGTH and raises cancels on every port. A MAX_LENGTH write inside a frame is not yet tested.

Second review of the plan
-------------------------

A second review worked five more cases through the plan. Two of them found faults in the design: later IPv4 fragments filled L4 slots (DR-21), and the key registers held three keys where the interface allows two (DR-18). The others were already handled, and the interface now states each rule that the bench checks, with a minimum core reset for the engine's sake (DR-19).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - All eight ports complete 64-byte frames in one cycle. The last pair is granted at step 6, while the next frame's first beat arrives at cycle 3, so with one key register per port it would overwrite a key that still waits for its grant, and the request would carry one frame's tag with another's key.
     - High
     - A waiting key was never overwritten, but a key register was freed when its key moved to the request register, so a port could hold three keys and accept a frame that the interface drops. A key register is now held until its grant is seen, and the interface says that a key holds until its request leaves.
     - Bench run ``stall``: eight ports in step with ``lkp_req_ready`` held low, every key checked against its own frame, and drops for no key register counted. The bench does not bound the number of waiting keys per port, because the interface does not state how many granted requests the top holds while ``lkp_req_ready`` is low, so it passes with three keys as well as two.
   * - DR-19
     - ``rst_core_n`` is low for one cycle while an AHB access waits on the core. If the fabric synchronizer missed the reset, the bridge would keep its request high while the core waits to see it low, and the bus would hang. A request that leaves between A and A+3 can also be answered by an engine that has already left reset, and the answer then matches a new frame.
     - Medium
     - The bridge part was already handled: the core's reset state is held low toward the bridge for the reset and three cycles more, at least 2.88 ns, which a 2 ns fabric synchronizer cannot miss. A core reset must now last at least 16 core cycles, for the block and the engine alike, so the engine is still in reset when the block's last request reaches it.
     - Bench run ``core_reset`` at the 16-cycle minimum with an access waiting on the core.
   * - DR-20
     - A one-cycle fabric reset cuts a register write that the core has not yet seen. If the reset cleared the bridge's address and data, the core would write zero to the wrong register, and its late acknowledge could complete the next access early with wrong data.
     - Medium
     - Already handled. The bridge's address and data registers have no reset, and after a fabric reset the bridge raises no request until the old acknowledge has cleared.
     - Bench run ``fabric_reset``: a one-cycle reset during a write, then accesses from the first cycle after it.
   * - DR-21
     - A later IPv4 fragment with protocol 17 carries no UDP header, but the parser took its first payload bytes as the ports, so the key could match an unrelated flow.
     - High
     - The parser reads the fragment offset, and L4 is absent when it is not zero. The offset arrives before the protocol byte, so the key is not delayed.
     - Bench run ``layers``: a datagram in two fragments with slots on the L4 ports.
   * - DR-22
     - A 9,216-byte frame is dropped at the head after 40 of its 576 beats. The plan did not say whether its remaining beats are stored, so they could overflow the buffer and be counted again, and a bad FCS could drop it a second time.
     - Medium
     - Already handled in the design. The interface now says that the later beats are discarded, that the slot is freed only after the end beat and the final checks, and that the frame is counted once.
     - Bench run ``overflow``: the jumbo frame dropped at the head, with and without a bad FCS, and the frames behind it.

Review of the top's floorplan
-----------------------------

The top's first floorplan, with side strips, did not route, so the top was laid out again
with every cell in the band above the partitions. That change was reviewed in the same way,
from the requirements and the changed plan. Besides the faults below, the review found the
plan and this table still describing the strips, which has been corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - The side strips held four fifths of the top's cells, and every net between a strip and a partition had to cross the band, since the partitions block M1 to M6. Global routing found 3,665 nets crossing into the partition row against 2,129 tracks.
     - High
     - No side strips. Every top-level cell sits in a 40 um band above the row, the MAC and frame-stream pins stand straight across the die edge from their partition pins with a buffer each, and the MAC buffers sit in a strip of five rows under the partitions.
     - Global route without overflow and detailed route without violations (run 24); the floorplan check's rule that top cells stay in the band.
   * - DR-24
     - The M8 and M9 mesh, 1.6 um straps at a 20 um pitch, is fed at 22 bumps a rail. A resistor model of the mesh alone gives 0.9% to 1.3% of drop at about 78 mA, the macros' and the clock trees' share, before any data activity or the lower layers, against the top's 2%.
     - High
     - The project's estimate at the bumps read 3.36% and 4.59% at 262 mW with M7 and M8 at 20 um. M7 straps every 10 um, M8 straps of 1 um every 5 um (1.6 um at 5 um broke M8 spacing) and bumps laid to the die's edges bring it to 1.46% on VDD and 1.50% on VSS. Sign-off could not measure the drop, since its power run fails in its simulator.
     - The project's drop estimate at the bumps (``make check-ir-top``), runs 30 and 31.
   * - DR-25
     - The top's two core chains hold 2,772 flops each against 1,645 in a partition chain, so a scan load takes 27.7 us at 100 MHz instead of 16.5 us.
     - Medium
     - A segment of 125 of the band's flops goes ahead of each partition chain, from a ``scan_in`` port on the north edge above the partition, so the 18 core chains hold 1,770 flops, or 1,772 for chains 16 and 17. A scan load takes 17.7 us at 100 MHz. The chain ports and their budgets are unchanged.
     - Chain lengths within 5% in the floorplan check, and the scan shift simulation through all 19 chains.
   * - DR-26
     - The floorplan document derived a row start of 4.464 um, while the script's rounding gave 4.608 um, and its track count for the band added up to more than the 40 um chosen.
     - Low
     - The floorplan document now gives the rounding as the script does it, and the band's height rests on the routed result. The extra 0.144 um is kept: a trial of the top at 469.296 um, which also changed a repair setting, routed at -9.5 ps with four router violations (run 28), so the top of run 24 stands.
     - Floorplan check of the end gaps (4.176 um, within 4 to 10 um); global route of the top.

Review of the closure changes
-----------------------------

Three changes closed the top: the testbench drives the block's inputs from a process of its interface, the top's tree balances the partitions' registers to its own, and the top's flops are stitched ahead of the partition chains. Each was reviewed from the plan and the changed scripts, with concrete cases worked through the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - The tree builder balanced each partition's clock pin to the latest register of its view, about 265 ps behind the pin at SS, while the partition's registers sit 225 to 232 ps behind it on average. The partitions' registers led the top's by about 35 ps, so flat timing, which counts the port budgets from the mean over all registers, missed setup by 34.7 ps on the ``lkp_`` outputs.
     - High
     - The views carry the registers' mean insertion, and the tree stage puts a delay cell at each partition pin until the means meet. The ECO stage trims the cells on the routed parasitics.
     - Flat timing's arrival report by partition; ``make check-flat-timing`` at SS and FF in both modes.
   * - DR-28
     - The mean insertion was first timed with an ideal edge at the partition's clock port (224.7 ps at SS), then with the functional driving cell, whose own delay it counted (255.6 ps). In the top the partition's registers sit 231 to 232 ps behind the pin, so the balance was off by 7 and by 24 ps.
     - Medium
     - The insertion is timed with a 20 ps edge at the port, as a buffer beside the pin gives (231.4 ps at SS).
     - Flat timing's arrival report: every partition's mean within a few ps of the top's.
   * - DR-29
     - Routing brings the clock to the western partitions later than the placement's estimate (a partition pin 25 ps later against 20 ps for the top's registers), so a balance made at the tree stage left ``u_port0`` 18 ps late, and the paths from ``u_port0`` to the lookup arbiter missed by 34 ps at the ECO.
     - Medium
     - The ECO stage times the routed layout and swaps or removes the delay cell at each partition pin.
     - The ECO stage's log of each partition's gap before and after; flat timing.
   * - DR-30
     - A segment's last flop sits in the band, and the partition's ``scan_in`` pin is on its south edge, 130 um away over the partition. Repairs buffered that wire, and the placer pulled its driver over the partition, so 7 to 18 cells landed in the south strip below the band.
     - Low
     - A ``BUFx12f_ASAP7_75t_R`` fixed on a site under the last flop drives the wire to a ``BUFx4f_ASAP7_75t_R`` beside the pin, and repairs are kept off both.
     - The floorplan check's rule that top cells stay in the band; hold on the segment paths at FF in shift mode (run record).
   * - DR-31
     - The timing views gave an input pin's wire to its first cell as one lumped load, so a driver outside was slower through the view than through the layout: up to 6.2 ps at the partition's ``mac_start`` and at the top's ``tx_`` ports, whose partition clock pin had 70 um of wire behind it.
     - Medium
     - Input ports whose loads lie more than 10 um from the pin get a buffer at the pin, and every clock port gets a ``BUFx12f_ASAP7_75t_R`` at its pin ahead of the tree.
     - ``make check-views``, views against their layouts within 3 ps at SS and FF.
   * - DR-32
     - Chain order and clocks after stitching: a segment joins a rising-edge chain ahead of the partition's, and a rising flop followed by a falling one would lose a bit. The design has no falling-edge flop at either level, so no chain mixes edges.
     - Low
     - None needed. The chains stay on one clock each.
     - Scan shift simulation of all 19 chains at their logged lengths; floorplan check of one clock per chain.


Review of the first ECO
-----------------------

The first ECO brings the partition to release 1.1 of the interface. Its patch makes the parser take the IHL as zero when the IPv4 version is not 4, at each of the three L3 bases, and changes no other unit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - The ECO lengthens paths from the ingress beat register into the parser's IHL logic, at each of the three L3 bases, while the routed partition has +4.0 ps of setup slack at SS (run 37). The IHL readers had 65.8 ps or more of setup slack at SS on the routed 1.0 database, but the version bits must be decoded before they can mask the IHL, so they pass more gates than the IHL bits. A first ECO with one four-input decode for each base, placed among the readers and fed from the version registers' long output nets, missed setup by 71.1 ps into the key generator's request gate.
     - Medium
     - The decode is split into two halves of two bits, placed at the version registers and fed from their own outputs, with an inverter of its own for bit 6, and each group of readers gets its own halves. The IHL bits then pass one three-input gate and the version bits two. The worst path through the new cells had +17.1 ps of setup slack at SS in the ECO stage.
     - ECO stage trials (run 41) and setup at SS in the ECO'd partition's sign-off (runs 42, 46 and 48)
   * - DR-34
     - Three units read the IHL: the parser's L4 decision, the IPv4 checksum and the length check. If only the L4 decision looked at the version, a header with version 6, an IHL of 5 and a good checksum would lose its L4 but pass the checksum and the length check, and the frame would leave without ``tx_error``, although release 1.1 fails it.
     - High
     - The IHL is masked at its source in the parser, ahead of the L4 decision and of ``frame_ihl``, so all three units see an IHL of zero and fail the frame as they fail a short IHL. No unit needs its own change.
     - The version case of the ``layers`` run, versions 0, 5, 6 and 15 behind no, one and two tags on every port, which fails on the release RTL (``make test-eco1-case``), and passes on the patched RTL (``make bench-eco1``, runs 43 and 46) and on the ECO's netlist (the gate-level check of run 46, ``make check-gatesim-eco1``)


Review of release 1.2
---------------------

Release 1.2 is a new base of both levels: the RTL carries the IPv4 version check of release
1.1, and spare cells are designed into both floorplans so that the next functional change
can be made in metal alone. The plan was reviewed in one round, from the requirements, the
plan and the project at release 1.1, and the layout work added three findings of its own
(R12-6 to R12-8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - The partition's floorplan sized the core from the netlist on every run. The release's cells sat 0.3 um2 below a width step, so a few more cells after the merge of the 1.1 RTL would give 54.432 x 126.090 um (6,863 um2) and a top of 81,844 um2, both over the locked die-area goals.
     - High
     - The partition's core is fixed at its RTL-freeze size of 53.136 x 124.200 um in its settings, the derivation stays in the floorplan document, and the stage reports the start utilization that the netlist gives (55.9% with growth).
     - The die-area goals in both levels' sign-off (runs 81 and 82); the floorplan check.
   * - R12-2
     - A spare flop off the chains fails the scan-shift check, which counts every scan flop in the netlist, and the floorplan check, which wants every scan flop on a chain. A flop with a tied clock fails the flow's unconstrained-endpoint check and the command's ``constrained`` check, and a plain spare flop would be swapped and stitched by the scan stage.
     - High
     - Spare flops are scan flops (``SDFHx1``) with ``D``, ``SI`` and ``SE`` tied low and the clock on the tree. The scan stage and both checks leave them out by the ``spare_`` prefix of the settings, each with a written reason, and the floorplan check fails a spare flop whose scan pins leave its tie cells.
     - Scan shift and floorplan checks on both routed levels; ``check-floorplan-faults``, which stitches a spare flop into chain 1 and must fail; sign-off ``constrained`` (runs 81 and 82).
   * - R12-3
     - A sign-off trial of spares on a placed database fails LVS on every unrouted net and leaves out ``structure``, ``constrained``, ``clocks`` and CI's own equivalence proof, which ignores only taps, fillers and decaps.
     - High
     - The trial adds one cluster to the routed partition of release 1.0 as the 1.1 ECO added its cells, routes it, writes the GDS, and runs every check of the command group by group, the flow's stage checks and CI's equivalence proof. The proof leaves unused spares out of its copy of the netlist by name.
     - Runs 62 to 73 (record 021): every check of the command passed but the frozen clock tree, which counts the spare flop as a new sink.
   * - R12-4
     - The top's spread rule named the channels, which have no rows, and missed that its cells outside the band are the edge buffers of the south strip, which the floorplan check allows alone.
     - Medium
     - The 25 um rule covers the partition's core and the top's band. The strip needs no spares. The top carries 40 clusters, about 2.2% of its cells.
     - The floorplan check's spare reach at both levels: 22.1 um at the partition and 21.8 um at the top on the routed layouts (run 80).
   * - R12-5
     - Merging the 1.1 patch into the RTL rewrites the line that the parser survivor proof's patch removes, so ``make survivors`` stops.
     - Medium
     - The parser's mutant is not drawn again on the new RTL, and its proof is retired with its patch. The proofs of survivors 7 and 19 stay.
     - ``make survivors`` on the 1.2 RTL and the mutant draw of both levels (runs 60 and 61, record 020).
   * - R12-6
     - The spare stage hangs every spare flop on ``clk_core``, and the tree builder balances them with the registers. At the top forty spare flops stand along the whole band, and the tree came out 50 ps shallower than in release 1.0, with the top's registers up to 15 ps ahead of the partitions' at SS. The ``lkp_`` inputs then reached the channel and response clock gates late, and setup missed by 7.1 ps after the ECO.
     - High
     - The tree stage takes the spare flops' clock pins off the clock while the tree is built, as it does the macros', and hangs each on its nearest leaf buffer afterwards. The spares carry no path to time.
     - Runs 77 and 78 (record 022): the top after its ECO went from -7.1 ps to +19.6 ps; sign-off setup at both levels (runs 81 and 82).
   * - R12-7
     - The functional constraints hold ``scan_en`` at 0, so no repair sees the slew of its nets. At the top an ``INVx1`` from synthesis drove a partition's ``scan_en`` pin, two clock gates' test enables and two buffers at 326 ps, over the 320 ps limit that sign-off judges in both modes.
     - Medium
     - The top's ECO stage lifts the case analysis of ``scan_en`` while it repairs slew and capacitance, and reads the constraints again before setup and hold.
     - Run 79 failed the electrical check and run 80 passed it on the same layout after the fix; sign-off ``electrical`` (run 82).
   * - R12-8
     - The top's stage stamps did not hold the partition's views, because the list of views was defined after the stage rules that expand it. A changed partition left the top's layout as it was, so a top could be signed off against a partition it was not built with.
     - Medium
     - The list comes ahead of the stage rules, and every stage of the top now reruns when a view of the partition changes.
     - Run 76 (record 022), which laid the top out again once the list came first.


Review of release 1.2.1
-----------------------

Release 1.2.1 adds the IPv4 total-length rule as a metal-only ECO on the spare cells of the
routed partition of release 1.2. The plan was reviewed from the requirements and the project
at release 1.2 before the stage was written, and the layout work added two findings of its
own (R121-6 and R121-7). The ECO's stage, checks and tests named below stand in the release
1.2.1 commit (ed1fd60), since release 1.3 carries the rule in its sources.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R121-1
     - A reroute moves the frozen upper layers. The router routes a net again whole when its wire reaches above the router's top layer, and it moves untouched neighbours and clock trunks to make way, so the masks from M5 up and the clock tree would change with a 19-gate patch.
     - High
     - The stage routes in a scratch database read from the DEF, in which every other net, clocks included, is held as special wiring. The changed nets keep their pins and wiring, their new wire is limited to M2 to M4 net by net, and the router adds only what their new pins need. The result is spliced into the release's DEF, and the splice fails when the old wiring of a net with new pins is not found in place.
     - Runs 90 and 92 (record 024) routed M5-bearing nets anew and branched two nets on M5 and M6; run 93 and the release build leave every mask from V4 up unchanged (sign-off ``frozen`` with those layers, runs 99, 101 and 103); ``make test-eco2-splice``, which drops one old segment of a tapped net and must fail.
   * - R121-2
     - ``--record`` on the release 1.2 configurations turns off their ``record`` check, so a release build run with one flag for all four configurations would never compare the rebuilt 1.2 with its record.
     - High
     - The ECO's configurations take their own flags (``SIGNOFF_ECO2_FLAGS``). The release build runs ``--record`` on them alone, so the 1.2 configurations run their ``record`` check in the same build.
     - The release build (record 025): the ``record`` check of both 1.2 configurations.
   * - R121-3
     - IHL-15 frames that release 1.2 already drops, for a checksum that does not cover the FCS bytes or for a frame that ends inside its header, and a 64-byte IHL-15 control, which ends inside its header and fails on both RTLs, would make the case fail on 1.2 for a reason other than the rule.
     - Medium
     - The IHL-15 frames stand at exactly L3 base + total length + 4 bytes, with the checksum and the FCS solved together, and their controls at 78, 82 and 86 bytes. Every frame of the case is checked against the model's 1.2 checks as it is built, and ``make test-eco2-case`` counts only frames that 1.2 forwards.
     - ``make test-eco2-case``: 336 of 336 short frames forwarded by 1.2, 192 of them IHL-15, every control forwarded; a 64-byte IHL-15 control or a control at total length 19 is caught as not built as designed.
   * - R121-4
     - The spare stage set ``dont_touch`` on every spare gate, tie cell and tie net, and the database refuses to rewire them (ODB-0370, ODB-0369).
     - High
     - The stage clears the flag on each spare that it takes and each tie net that it changes, rewires them and sets it again. The ECO's final database sets it again on every spare gate and tie net, since the DEF does not carry it.
     - ``make test-eco2-dont-touch``: the rewire is refused with the flag set and takes once it is cleared.
   * - R121-5
     - The spare check of release 1.2 fails a correct ECO: a taken gate's input left on its own tie, or a taken flop whose ``QN`` drives logic, which the check read as a scan pin joined.
     - Medium
     - The check reads the ECO's list of taken spares and the base's spare list. A taken spare must stand in place, with inputs on functional nets or its own cluster's ties and outputs free to drive; a taken flop keeps ``SE`` and ``SI`` on its tie low, and chain membership is traced from the chains.
     - ``make test-spares-eco2``: two correct ECOs pass, and a moved taken spare, rewired untaken spares, a taken flop off its tie and a flop on a chain fail; ``make check-spares-eco2`` on the ECO's layout.
   * - R121-6
     - A tapped net whose wire runs on M5 near the new pin is joined there by the router, which then adds M5 and M6 wire. The first mapping put the OR of the IPv4 flags in cluster 03, 11 um from the flags' registers, whose inverted outputs run on M5 towards the partition's east side.
     - Medium
     - That gate is taken from cluster 05, 7 um north of the registers, where the router joins their nets on M2 to M4.
     - Runs 92 and 93 (record 024).
   * - R121-7
     - The ``views`` target looped over a list of levels that had left the makefile, so ``make`` wrote no hand-off view into ``build/handoff`` from release 1.2 on, while the README said it did.
     - Medium
     - The target loops over both levels again, and ``views-eco2`` writes the ECO's views beside them.
     - ``make`` in the release build, which lists every view.

Review of release 1.3
---------------------

Release 1.3 is the 1.172 GHz grade: both levels laid out again for 853 ps, with the function
of release 1.2.1 in the sources, the outlines and pins of release 1.0, and one layout signed
off at both grades. The plan was reviewed in one round from the requirements, the plan, the
grade's locked limits and bench, and the project at release 1.2.1. The review found the
power and drop estimates right. The layout work added R13-6 to R13-8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13-1
     - The plan let the release path take a cycle. The locked scoreboard holds every release to 5 cycles without contention and 10 with it, so a sixth stage fails every spaced frame of the ``single`` run ("started 6 cycles after its verdict, bound 5"), and at 5.12 ns the release would be slower than at the 1.042 GHz grade (4.80 ns).
     - High
     - Neither latency path gains a cycle. Both are closed inside their present edges.
     - The locked bench at 853 ps on the RTL and on both levels' netlists (sign-off ``bench`` and ``gatesim``, runs 121 and 122), and the workload's figures: lookup 8 cycles, release 5 cycles, at both periods (runs 121 to 124).
   * - R13-2
     - With one partition GDS signed off at both grades, the top's ``levels`` check and its power take the newest ``ctp_port*`` run on that GDS, whichever grade it was, so ``cymbal_ctp_fast`` could pass on a 960 ps partition run and count its power.
     - High
     - Each top configuration names its own grade's partition report in the ``ctp_port`` macro entry (``report``).
     - ``levels`` and ``power`` in all four sign-off runs of the release build: the 853 ps top read ``build/signoff/ctp_port_fast/report.json`` and the 960 ps top ``build/signoff/ctp_port/report.json`` (runs 122 and 124), with 236.7 mW and 210.8 mW.
   * - R13-3
     - The worst top input path ends on plain registers and clock-gate enables: ``lkp_req_ready[0]`` into ``u_channel_out.g_channel[0].skid_count`` through five cells and into the skid entries' gate enables through four, and ``lkp_rsp_valid`` into the response router's gate enables. At 853 ps the port leaves 323 ps inside, and the 1.2 layout timed at 853 ps missed by up to 85 ps.
     - Medium
     - Both units compute each next state for the input low and high from registered state, kept as nets, and the input picks between them at the last select, so no clock-gate enable reads it. Skid entries are written whenever their lane is valid, since the entry that the write pointer selects is free unless a pop leaves in the same cycle, and the response head runs on the free clock and holds through its valid-low choice.
     - The locked bench at 853 ps (12 of 12, unchanged figures) with new hold and pointer assertions, each seen to fail on a mutated copy; a swapped select and a dropped hold path fail the bench. Placed and routed setup at SS on the ``lkp_`` inputs: runs 110 and 112 (record 027).
   * - R13-4
     - Moving the arbiter's request decode into the partition breaks the grant protocol: a port granted at edge t samples ``req_grant`` at t+1 and drops valid at t+2 at the earliest, so a mask applied in the partition leaves it eligible at t+1 and it is granted twice. A cycle to absorb this makes the lookup path 9 of 8.
     - Medium
     - The item is dropped. The arbiter keeps its rank as the registered last grant, decodes it with the masks and the lane choice from registers into terms that synthesis keeps, and each pick is ``req_valid`` ANDed with them: 8 to 9 cells from ``req_valid`` to every arbiter register instead of 15 to 21. ``in_flight_slot`` follows ``req_slot`` while its port is vacant. The partitions and their pins do not change.
     - ``make test-arbiter``: one million cycles against release 1.2's arbiter with every output equal, failing on a copy with two ports' rank inverted; the arbiter's assertions; the bench's contention runs and the lookup latency of 8 cycles; flat timing at 853 ps, where the ``req_valid`` paths went from -29 ps (run 108) to met (run 109).
   * - R13-5
     - Partition budgets derived afresh at 853 ps can fail the same layout at 960 ps: a ``rsp_`` input given 580 ps at 853 ps passes a 230 ps path inside and fails it at 960 ps against a 720 ps budget.
     - Medium
     - The budgets are derived once at 853 ps, and the 960 ps set gives the partition no less time inside on any port (each 960 ps budget is at most the 853 ps one plus 107 ps). ``mac_`` and ``tx_`` keep their ps.
     - The constraints document's derivation; the partition's sign-off at both grades on one layout (``ctp_port_fast`` and ``ctp_port``, runs 121 and 123: setup +12.7 ps and +52.7 ps on the same port path).
   * - R13-6
     - At 853 ps, hold padding took the setup time of the partition's input paths: the inputs from the top had a hold budget of 0 ps from the mean and the MAC inputs 40 ps before it, which gave up to nine hold buffers (260 ps at SS) on paths of one buffer and a wire, and the routed partition missed by 7.9 ps and then 2.7 ps.
     - Medium
     - Hold at the inputs from the top counts from 30 ps after the mean, since the top launches them from its registers through its port wiring, and at the MAC and chain inputs from 20 ps before it, since flat timing clocks the partitions' registers at most 16 ps after the top's mean at FF. Both grades take the same hold budgets.
     - Runs 105 to 107 (record 026); the top's hold check against the partition's views and flat timing at FF in both modes.
   * - R13-7
     - The top's tree stage repaired hold with a 20 ps margin and padded the trunks of ``lkp_req_ready`` and ``lkp_rsp_valid``. After routing those paths missed setup by 50 ps with 48 ps of hold in hand.
     - Medium
     - The tree stage's hold margin is 10 ps, as in the partition, and the top's ECO stage sizes the cells of late paths again after its hold repair.
     - Runs 110 to 112 (record 027).
   * - R13-8
     - The top's tree stage hangs each spare flop on the nearest leaf buffer, and at the band's west end, where the top has few registers, two leaves reached along the band to six spare flops each, up to 118 um away. Sign-off's clock slew check failed the routed top at TT: 61.8 ps against 60 at ``spare_00_SDFHx1_0/CLK``, every other check of the 853 ps configuration passing. A first fix, a buffer beside every spare flop fed from the net above its leaf, rerouted 40 nets of the tree above the leaves and left the top 16.8 ps short of setup.
     - Medium
     - The top's ECO stage moves the spare flops farther than 60 um from their leaf onto a BUFx12f of its own beside that leaf, fed from the leaf's net, so no net above a leaf changes: six flops on two buffers. The spare flops' clock slew at TT is at most 50.5 ps, and the ECO stage's setup and hold (+13.1 ps, +11.9 ps) are those of the layout before the change (+12.9 ps, +11.9 ps).
     - Sign-off's ``clocks`` check in both top runs of the release build (runs 122 and 124, record 028: at most 49.5 ps at TT); ``make check-spares-cymbal_ctp``, which requires every spare flop's clock from a tree buffer.

Lesser points of the review, also fixed in the plan: a held frame drains by half a beat in each
beat time at 853 ps (a third of a core cycle), the core's reset state is held toward the bridge
for 2.56 ns at 853 ps, longer than a fabric period, the workload's power and drop at 853 ps are
upper estimates for line rate, the project keeps one pending list in ``signoff/pending``, and
flat timing runs at both grades.
