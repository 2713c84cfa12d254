Lookup protocol models
======================

A frame's lookup passes through three parties that each keep their own state. The partition holds the request, tracks the frame and later cancels or releases it. The top grants the request onto a lane, holds it in the lane register, channel output register and skid buffer, merges cancels and routes responses. The forwarding engine answers in any order. The ordering and tag-reuse rules between them are set out in the Cymbal-CTP design plan (Latency budget) and the Cymbal-CTP interface (Lookup, Errors, Where requests meet). Two Murphi models check these rules at the smallest size where requests collide.

=============================  =====================================================================
Model                          Scope
=============================  =====================================================================
``formal/lookup_messages.m``   every message of the protocol, with each step an event in any order
``formal/tracker_pipeline.m``  one partition's tracker and its grant loop, cycle by cycle
=============================  =====================================================================

Running the models
------------------

You check both models with ``make model``, which runs the message model twice. ``make model-faults`` builds each model once for every seeded fault and passes only if each one gives a counterexample. Neither target runs in CI. Both need rumur (Debian package ``rumur``) and gcc, fail if either is missing and install nothing. The verifier is compiled with ``-O2 -mcx16`` and runs on two threads. A run that finds no result within 300 s fails. The model with its constants set, its C source, the verifier and its log are written to ``build/model/``, and a counterexample trace is at the end of the log.

================================  =====================================  ==========  ========  ======
Run                               Size                                   States      Time      Result
================================  =====================================  ==========  ========  ======
``lookup_messages_west``          west port 3 slots, east port 1 slot    604,914     76 s      pass
``lookup_messages_east``          east port 3 slots, west port 1 slot    463,512     58 s      pass
``tracker_pipeline``              one east port, 3 slots, 2 key banks    125,478     32 s      pass
================================  =====================================  ==========  ========  ======

The times are exploration and liveness proof together, measured on a shared machine. The whole of ``make model`` took 3 min 17 s, and ``make model-faults`` took 3 min 8 s.

Properties
----------

Both models check ownership, data, order and freedom from deadlock. A message that arrives where its state does not expect it (a grant without a request, a verdict for a slot that is not waiting, a second request for an outstanding tag) fails an assertion.

==============================================  ==========================================================================
Property                                        How it is checked
==============================================  ==========================================================================
one request per tag outstanding                 count of copies in the lanes, channel registers, engine and response
                                                buffers, and no second grant of one request
tag reused only after its response and cancel   every message in flight belongs to a live frame of its slot, and a raised
                                                cancel to the frame that raised it
cancel never before its request                 the request has been accepted by the engine when its cancel leaves
verdict data                                    the key and verdict carry the frame's generation, which is compared
                                                when the key is read, when the verdict reaches the tracker and at release
slot and key bank ownership                     a slot is allocated only when free, a busy key bank holds the key of the
                                                one frame that owns it
release order                                   released frames are always the oldest ones, from the retire pointer on
no deadlock                                     liveness property that every port can drain to no frames and no
                                                request from every state, and rumur's deadlock check
==============================================  ==========================================================================

A new frame takes a generation that differs from every message still in flight for its slot, and the generation of a free slot is undefined. This finds every stale message and keeps the state space small. The same holds for every other idle field.

Message model
-------------

The message model has two ports, port 0 west of the band centre and port 1 east of it, and two channels. A west port's key is copied into the lane register in the cycle after its grant. An east port's key is read from its partition when its delayed grant moves into the channel output register. Each channel has a lane stage, an output register and a one-entry skid buffer, and each response channel has a two-entry input buffer. One skid entry is enough for a request to wait behind another in its channel, which is the case that the cancel merge must hold for. The engine takes a request from the head of a channel register whenever it likes, which models ``lkp_req_ready`` held low, and answers each request once, in any order, on either channel. Every step is a separate event, so the model explores every order of events that the timing rules below allow.

The message model takes three timing facts from the tracker model:

- A partition sees its grant only after an east port's delayed grant has read the key.
- A request reaches the pins only after its partition has seen the grant.
- The arbiter sees a port's request valid low before the port raises its next request.

Retire, unmasking and raising a cancel happen as soon as they may, as they will in the RTL. With both ports at three slots the run had explored 3.5 million states after five minutes with its queue still growing, and one port alone has up to 22,560 states, so the product is far out of reach. Each run therefore gives the other port one slot, and a second run swaps the ports. The one-slot port still reuses its slot, cancels and competes for both lanes, but its own frames are never out of order.

The message model leaves out cycle timing, the key banks, the release of frames and the contents of keys and verdicts beyond the frame generation.

Tracker pipeline model
----------------------

The tracker model is one partition of an east port, cycle by cycle, with its edges numbered as in the design plan (Latency budget) for a key completed at edge 1. An east port has the later key read, so the model takes that port.

====  ============================================================================================
Edge  Event in the model
====  ============================================================================================
1     key completion, request register loads the head bank's key if it has been low for a cycle
2     arbiter grant, when a lane is free
3     partition registers the grant, delayed grant
4     request valid falls, request in the channel output register
5     earliest acceptance by the engine
6     earliest response sampled into the input buffer
7     router passes one verdict to the partition's response register
8     tracker update, verdict store write, head-verdict register (bypass when the head is written)
9     release decision
====  ============================================================================================

A frame takes a tracker slot and the next key bank at its first beat, or it is dropped whole. The request register loads its own copy of the key from the head bank, which is freed at that edge. The cancel register holds one cancel, and the merge sends it at some cycle after the request has been accepted. The verdict store is read at the slot that will be at the head after this cycle's release. Its output is replaced by the write data when that slot is written in the same cycle. The egress may still be streaming for any number of cycles, and when both response buffers hold a verdict either one may pass first.

Each cycle's inputs are an ingress event (quiet, frame start or key completion), whether a lane is free, a failed check on one of the two youngest frames, whether the egress can start a frame, whether the merge sends the pending cancel, and which of two waiting verdicts passes. Between edges the engine may answer any request it holds on either channel.

A first version with a second port's grant loop, a separate frame end and an engine that holds ``lkp_req_ready`` low had explored 6.8 million states after five minutes and was not finished. A later one with 2 million states needed more than ten minutes for its liveness proof. The model was cut down as follows:

- Other ports appear only as a lane that is not free. The round-robin arbiter is not checked here, although the message model has two ports competing.
- A frame ends with its key, because the beats after the key only delay the next frame's start.
- Only the two youngest frames can fail a check, because every check is final within four cycles of a frame's end beat.
- The engine takes a request the cycle after it reaches the channel register. A longer ``lkp_req_ready`` hold delays only the response and the cancel, and both delays are free in the model.
- The length of a stream is not modelled, only whether the egress is ready.

The tracker model leaves out beats, the holding buffer and its overflow (which acts as a failed check), FCS hold-back and stomping, the first-beat prefetch and the counters.

Rules
-----

The models needed the rules below, and they are part of the specification. The models fail without the rules marked with a fault number.

#. The arbiter masks a granted port until it samples the port's request valid low (fault 4 in the message model, fault 1 in the tracker model).
#. Request valid falls at the edge after the partition registers its grant (edge 4), and stays low for at least one cycle before the next request (fault 5 in the tracker model).
#. The request register holds its own copy of the key, and tag and key stay unchanged until request valid falls, because an east port's key is sampled into the channel output register at edge 4 (fault 3 in the tracker model).
#. A port has two key banks, taken in turn at a frame's first beat and freed in frame order. A frame that finds no free tracker slot, or finds the next key bank busy, is dropped whole. The head bank is freed when the request register loads its key, or when its frame is known to have failed once its key is complete. A frame that fails earlier keeps its bank until then (development counterexample).
#. A slot freed by the retire pointer at an edge can be taken by a frame whose first beat is sampled at the next edge or later.
#. An error known in the cycle in which the request register would load suppresses the request.
#. An error found after request valid rose drops the frame at the head without waiting for its verdict. Its cancel is raised only after the grant has been seen.
#. A port raises one cancel at a time, for its oldest failed frame, and raises the next one only after the previous one has left.
#. A cancel is raised only while its frame's verdict has not been written into the tracker. A cancel raised at the edge that writes the verdict is still sent.
#. The cancel merge holds a cancel while a request with its tag is in a lane register, delayed grant, channel output register or skid buffer of either channel, so the cancel leaves at least one cycle after its request is accepted (fault 1 in the message model).
#. The arbiter grants a channel only when its output register and skid buffer have a place that no earlier grant has claimed, so the lane register and delayed grant never stall (fault 3 in the message model).
#. The retire pointer frees a slot when its frame has been released or dropped, its verdict has arrived or its request was suppressed, and it has no cancel that has been raised but not yet sent (faults 2 and 5 in the message model, fault 4 in the tracker model).
#. The verdict store is never read at a word that is being written. The head-verdict register then takes the write data (fault 2 in the tracker model).
#. When both response channels hold a verdict for one port, either may pass first, and the other waits in its buffer. ``lkp_rsp_ready`` is high while the buffer holds fewer than two responses.
#. The engine must see a cancel after the request with the same tag, because the block sends the cancel at least one cycle later.

What the models found
---------------------

The design as specified passes both models. While the tracker model was being written it found one fault. A frame that failed before its key completed freed its key bank at once, ahead of an older frame whose complete key was still waiting for the request register, and the banks, which are taken in turn, fell out of frame order. Rule 4 fixes it by freeing only the head bank, so a failed frame is skipped when its bank reaches the head.

Each seeded fault gives a counterexample, which shows that the checks work. The verifier runs on two threads, so the first check to fail can differ from run to run. The table gives one run.

=======  =====  =========================================  ==================================================================
Model    Fault  Failing case                               Check that fails
=======  =====  =========================================  ==================================================================
message  1      cancel merge does not hold (DR-3)          cancel left before its request
message  2      retire at the verdict with a cancel still  a raised cancel belongs to a live frame
                pending
message  3      grant with no free channel place           lane stage never stalls
message  4      no grant mask (DR-1)                       one request per tag outstanding
message  5      retire of a cancelled frame without its    messages in flight belong to the slot's current frame
                verdict (DR-2)
tracker  1      no grant mask (DR-1)                       request granted twice
tracker  2      no head-verdict bypass                     verdict store word read in the cycle it was written
tracker  3      request register without its own copy of   east key read from a free bank
                the key
tracker  4      retire of a failed frame without its       slots between the retire pointer and the allocation pointer are
                verdict (DR-2)                             live, the rest free
tracker  5      next request without a low cycle           liveness, the partition can drain
=======  =====  =========================================  ==================================================================

Bench tests
-----------

Each counterexample needs a test on the top-level testbench that reproduces its case.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Counterexample
     - Bench test
   * - key bank freed out of frame order
     - With ``lkp_req_ready`` low so that one request is held, frame A completes its key and waits in its bank, and frame B has ``mac_error`` on its first beat. A's lookup must leave with A's key, B must be dropped without a lookup, and the frames after them must be accepted once both banks are free.
   * - message 1
     - With ``lkp_req_ready`` low for 25 cycles and a late FCS error on the waiting frame, no cancel leaves before the cycle after its request is accepted.
   * - message 2
     - A late FCS error whose response arrives before the cancel leaves. The tag must not appear on ``lkp_req_`` again until the cancel has left.
   * - message 3
     - Requests from an east and a west port on one channel, with ``lkp_req_ready`` low until the channel is full. No key is lost or changed.
   * - message 4, tracker 1
     - One port with back-to-back frames and no contention. Each tag is presented once per request.
   * - message 5, tracker 4
     - A late FCS error timed into each cycle from key completion to the grant, with the response before, with and after the cancel. No tag is reused before both have passed.
   * - tracker 2
     - A lone frame whose verdict arrives while it is the head, and a frame that becomes the head in the cycle its verdict is written. Each ``tx_desc`` holds its own verdict.
   * - tracker 3
     - Back-to-back minimum frames on an east port with keys completing at the end beat and the grant delayed by other ports. Every key matches the reference model.
   * - tracker 5
     - One port with back-to-back minimum frames for 1,000 frames. Every frame gets its lookup.
