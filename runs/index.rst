Runs
====

Each row is one run of the flow that decided something. Timing is setup at SS in the ``func`` mode, from the placement stage's own report with ideal clocks and estimated wires, so it is a placement figure, not a sign-off one. Hold, overflow and DRC come only after clock tree and routing, which no run has reached yet. Area is the standard-cell area of the level without its macros or partitions.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - 52ad398
     - ctp_port
     - 4_place
     - +40.7
     - 0
     - not run
     - not run
     - not run
     - 2,555 at scan
     - :doc:`001-partition-first-placement`
   * - 2
     - 52ad398
     - cymbal_ctp
     - 4_place
     - -318.2
     - -65,461
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`002-top-first-placement`
   * - 3
     - c163cf7
     - ctp_port
     - 4_place
     - +34.2
     - 0
     - not run
     - not run
     - not run
     - 2,983
     - :doc:`003-sixteen-slots-placement`
   * - 4
     - c163cf7
     - cymbal_ctp
     - 4_place
     - -121.2
     - -12,481
     - not run
     - not run
     - not run
     - 3,802
     - :doc:`003-sixteen-slots-placement`
