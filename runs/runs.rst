Runs
====

Timing is at SS (0.63 V, 100 C) with 5% derates, 10% on the SRAM, 27 ps setup
uncertainty and the flip-flops swapped to their scan twins, against a period
of 904.2 ps. Placement-stage figures use ideal clocks and estimated wires.
Commits name the RTL and scripts that the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Area
     - Commit
   * - 1
     - ``grid_bank``
     - global placement
     - -22.7
     - -3,447
     - 
     - not run
     - 
     - 
     - 77c60e9
   * - 2
     - ``grid_bank``
     - placed, legalized
     - -38.6
     - -5,100
     - 
     - 0
     - 
     - 
     - 77c60e9
   * - 3
     - ``grid_bank``
     - placed, legalized
     - 0 (worst +161)
     - 0
     - 
     - not run
     - 
     - die 107.1 x 183.7 um, 55.5% utilization
     - d4808b8
   * - 4
     - ``fhtx``
     - placed, legalized
     - -661
     - -146,450
     - -56.4
     - not run
     - 
     - 
     - 1f4fb39
   * - 5
     - ``fhtx``
     - global placement
     - -29.2
     - -29.2
     - -66.9
     - 
     - 
     - 
     - 1f4fb39
   * - 5
     - ``fhtx``
     - placed, legalized
     - -193.9
     - -5,498
     - -66.9
     - 
     - 
     - 
     - 1f4fb39
   * - 5
     - ``fhtx``
     - global route
     - -250.2
     - -84,990
     - 
     - 371,573 (39 H, 26 V at worst)
     - 
     - 36% of tracks used
     - 1f4fb39

Records of the runs that decided something: ``grid_bank-placement.rst``
(runs 1 to 3), ``fhtx-placement.rst`` (runs 4 and 5),
``bench-latency-constant.rst`` and ``bench-mutants.rst``.
