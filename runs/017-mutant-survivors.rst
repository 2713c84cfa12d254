Mutant survivors of the partition
=================================

Release 1.0 left three of the partition's 30 mutants alive (runs 37 and 39): 7, the upper
holding-buffer macro written at the falling edge of its clock; 19, the stomp flag of the
egress without its reset; and 28, bit 1 of the parser's first-beat header end stuck at 1.
Each got a bench phase aimed at it, written from the interface, and a proof run on its unit.

Bench phases
------------

=======  ==============  ================================================================================
Mutant   Run             Phase
=======  ==============  ================================================================================
7        ``single``      frames whose beats arrive 1 to 4 cycles apart into an empty buffer, with each
                         verdict returned right after its request, so that a beat is read soon after
                         its write
19       ``core_reset``  16-cycle core resets 7 to 13 cycles after the end of a stomped frame on every
                         port, each followed by a clean frame at E+3 that must be looked up and forwarded
28       ``errors``      untagged IPv4 headers of every IHL from 0 to 15, in frames of one to six beats
=======  ==============  ================================================================================

The phases add 2.3% to the bench's core-clock edges over its twelve runs (63,959 to 65,407),
and all twelve runs pass. The mutant check still finds the three alive:

::

   signoff run signoff/ctp_port.toml --only mutants        27 of 30 caught (90%), 20 of 20 in control, 228 s
   signoff run signoff/cymbal_ctp.toml --only mutants      28 of 30 caught, 20 of 20 in control, 490 s

The top's survivors are 16 and 23, as in release 1.0.

Proofs
------

``make survivors`` builds a miter of each unit against its mutant (``formal/``) and proves
the outputs that reach the ports equal with SymbiYosys, then runs a control that compares
where the mutant does differ, which must fail. All four proofs held and all four controls
failed, in 77 s:

=======  ==========================================================================================
Mutant   What the proof shows
=======  ==========================================================================================
7        The write pointer, the full flag, every read and both memories stay equal, as long as the
         buffer's inputs change at rising edges and reads take only stored beats. The control reads
         the word written in the same cycle and fails.
19       Every output of the egress is equal with all inputs free, and ``tx_data`` is equal whenever
         ``tx_valid`` is high. The control compares ``tx_data`` with ``tx_valid`` low, which the
         interface leaves undefined, and fails.
28       The two parsers differ only in the header end, only off a check beat or on the first one,
         and both ends are then 18 or more. The checksum and the length check give equal outputs
         for any two header ends that differ in that way. Both controls fail.
=======  ==========================================================================================

Each proof starts from an all-zero state. For 7, two properties of the partition are taken
from the RTL and not proven: the holding buffer's inputs come from rising-edge registers,
and the egress reads only where its read and write pointers differ. For 28, ``scan_en`` is
held at 0; left free, the solver found a difference after about 50 cycles, through scan mode
clocking the parser's gated state during reset, which functional use rules out.

Release 1.1 changes the line of mutant 28, so the patched RTL draws another mutant in its
place, and its partition keeps 7 and 19 as survivors (run 42).
