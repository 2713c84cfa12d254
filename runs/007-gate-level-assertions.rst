Gate-level runs of the partition
================================

Runs 5, 6 and 8 failed ``gatesim`` on all 24 netlist runs. Each run stopped at one of the first clock edges on an assertion in the top's RTL, which the bench simulates around the partition's netlist:

::

   fail synth/test=workload: fails from seed1, seed3, ones: %Error: ctp_cancel_merge.sv:159:
        Assertion failed in ctp_tb.dut.u_cancel_merge: 'assert' failed.

A netlist run starts from random register values, or from all ones, and the reset pipeline takes three edges to carry the bench's reset to the logic. In those edges a pipeline stage can read high while the state around it is still random, so an assertion that is disabled only by the staged reset judges random state. An RTL bench built the same way showed the same failure in the tracker (``a_one_request`` at the first edge from all ones) and in the key generator (at the third edge from a random start).

Every module with assertions now arms them only after four reset cycles in a row. A false low of the pipeline lasts three cycles at most, so only a real reset arms them, and by then every register with a reset has been cleared. The arming flag has an initial value and no fan-out into the design, so synthesis drops it.

=================================================  ==========  ==========
Check                                              Before      After
=================================================  ==========  ==========
``gatesim`` of ``ctp_port``, 24 netlist runs       0 passed    24 passed
RTL bench from all ones and random starts, 6 runs  failed      passed
=================================================  ==========  ==========

The after figures come from commit 5ad4ec4 (``signoff run signoff/ctp_port.toml --only gatesim``, on the synthesized netlist and the routed netlist of run 8, whose logic is unchanged). The top's own gate-level runs wait for its routed netlist.
