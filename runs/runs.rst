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
   * - 6
     - ``fhtx``
     - global placement
     - -141.1
     - -747
     - -60.1
     - 
     - 
     - 
     - 438a8fe, 80 um spine
   * - 6
     - ``fhtx``
     - placed, legalized
     - -111.2 (functional +9.9)
     - -420
     - -60.2
     - 
     - 
     - 
     - 438a8fe, 80 um spine
   * - 6
     - ``fhtx``
     - global route
     - -166.8
     - -9,336
     - 
     - 4,985 (4 H, 2 V at worst)
     - 
     - 24% of tracks used
     - 438a8fe, 80 um spine
   * - 7
     - ``fhtx``
     - global placement
     - -18.0
     - -375
     - -60.2
     - 
     - 
     - 
     - 15a1b89
   * - 7
     - ``fhtx``
     - placed, legalized
     - -18.7
     - -413
     - -60.2
     - stopped (GRT-0229)
     - 
     - 
     - 15a1b89, gap blockages soft for legalization
   * - 8
     - ``fhtx``
     - global placement, chains stitched
     - -296.0 (scan links, before repair)
     - -682
     - -57.8
     - 
     - 
     - 
     - 056be45
   * - 8
     - ``fhtx``
     - placed, legalized
     - -21.0
     - -29
     - -57.7
     - 
     - 
     - 53,648 cells without buffers and ties at synthesis
     - 056be45
   * - 8
     - ``fhtx``
     - clock tree, repaired
     - -70.2 (partition scan inputs)
     - -315
     - -51.6
     - 
     - 
     - 6,950 hold buffers, repair stopped at its bound
     - 056be45, with the hold bound of the commit after c41ca72
   * - 9
     - ``fhtx``
     - clock tree balanced, repaired
     - -0.95
     - -1.85
     - +4.65
     - 
     - 
     - 88,805 cells placed, 677 balancing buffers and 19,965 hold delay cells among them
     - RTL of 056be45, flow of 3562095
   * - 9
     - ``fhtx``
     - global route, no repair
     - -300.8
     - -100,649
     - -105.5
     - 25,994
     - 
     - 
     - RTL of 056be45, flow of 3b40bf7; detailed routing stopped in its first iteration
   * - 10
     - ``fhtx``
     - clock tree, chains regrouped by clock net
     - -263.4 (one scan input link)
     - -263
     - +6.3
     - 
     - 
     - 73,703 cells placed, 4,875 hold delay cells
     - RTL of 056be45; the regrouping is not kept
   * - 10
     - ``fhtx``
     - global route, no repair
     - -500.0
     - -193,385
     - -133.5
     - 58,558
     - 
     - 
     - as above
   * - 11
     - ``fhtx``
     - placed, legalized
     - -5.6
     - -23.5
     - -51.3
     - 3,313 (placed only, no tree)
     - 
     - 60,340 cells at synthesis, 53,565 without buffers and ties
     - 4bcbe5d, lane merge in floorplan order, density 0.45
   * - 11
     - ``fhtx``
     - clock tree balanced, repaired
     - -13.3 (a partition's scan input)
     - -42.9
     - +4.0
     - 
     - 
     - 87,431 cells placed, 879 balancing buffers and 19,507 hold delay cells among them
     - 4bcbe5d
   * - 11
     - ``fhtx``
     - global route, before repair
     - -198.6
     - -15,974
     - -96.1
     - 4,174
     - 
     - 
     - 4bcbe5d; 3,360 of the overflow in 19 nets over the partitions
   * - 11
     - ``fhtx``
     - global route, repaired and routed again
     - -138.0
     - -9,664
     - -42.7
     - 3,824
     - 
     - 94,672 cells placed, 7,085 more hold delay cells
     - c5c182e; detailed routing not started
   * - 11
     - ``fhtx``
     - detailed route, two iterations; flat, extracted
     - -469.0 (SS)
     - -78,579 (SS)
     - -74.9 (FF)
     - 
     - 17,326
     - 95,266 cells and 8 partitions, 64.1% of the core
     - c5c182e's global route, DETAILED_ROUTE_END_ITERATION=1 on the command line; measured at 030912d
   * - 12
     - ``fhtx``
     - clock tree balanced, repaired
     - -2.7
     - -11.8
     - +5.7
     - 
     - 
     - 792 balancing buffers and 19,350 hold delay cells
     - 030912d, run 11's placement, balance corrected
   * - 12
     - ``fhtx``
     - global route, repaired and routed again
     - -146.6
     - -8,424
     - -54.6
     - 5,503
     - 
     - 93,494 cells placed, 6,137 more hold delay cells
     - 030912d; not carried further
   * - 13
     - ``fhtx``
     - clock tree balanced, setup repaired, no hold cells
     - -13.0
     - -48.1
     - -94.6
     - 
     - 
     - 68,466 cells, 792 balancing buffers
     - run 11's placement; flow of this record's commit with FHTX_GRT_BALANCE = 1, FHTX_CTS_HOLD_FIX = 0
   * - 13
     - ``fhtx``
     - global route, balanced again, repaired and routed again
     - -385.8
     - -59,614
     - -85.6
     - 4,561
     - 
     - 1,588 more balancing buffers, 22,070 hold delay cells
     - same; worse than run 11, not carried further
   * - 13b
     - ``fhtx``
     - global route with the clock on M6 and M7, balanced again, repaired and routed again
     - -198.5
     - -30,825
     - -44.6
     - 6,282
     - 
     - 600 and 1,270 balancing buffers, 20,687 hold delay cells; groups within 91 ps
     - as run 13 with MIN_CLK_ROUTING_LAYER=M6 FHTX_CLOCK_WIRE_LAYER=M6; not carried further
   * - 14
     - ``grid_bank``
     - routed, sign-off extracted
     - +28.5 (SS)
     - 0
     - +10.5 (FF)
     - 0
     - 0
     - 15,883 cells, 1,864 hold delay cells (run 8: 2,104)
     - 3729036's budgets; SIGNOFF PASS at a1f0e8f
   * - 14
     - ``fhtx``
     - tree and first global route, new outline
     - -414.2
     - 
     - -70.7
     - 12,806
     - 
     - 2,315 balancing buffers, 20,171 hold delay cells; after the tree setup -205.4 ps, hold -22.6 ps
     - a1f0e8f; global-route step not finished, database lost; ``fhtx-route-14.rst``
   * - 15
     - ``fhtx``
     - placed, legalized (south pins lifted for global placement)
     - -0.8
     - -0.9
     - 
     - 
     - 
     - 2 cells over a partition after global placement (trial 15a: -825.1 ps)
     - 25a42d6
   * - 15
     - ``fhtx``
     - tree, chains stitched again by leaf net
     - -139.7
     - -4,397
     - -77.2
     - 
     - 
     - 3,704 balancing buffers, 5,873 hold delay cells (run 14: 20,171); links between leaf nets 16,234 to 2,922
     - 1ad887e
   * - 15
     - ``fhtx``
     - global route, repaired and routed again
     - -375.1
     - -46,748
     - -55.6
     - 3,402
     - 
     - 7,655 hold delay cells; first route 3,295, M6 and M7 over the release unit; repaired -156.3 ps before the second route
     - 1ad887e; ``fhtx-route-15.rst``
   * - 15b
     - ``fhtx``
     - global route, non-default rule on the trunk only
     - -253.8
     - -12,139
     - -38.3
     - 1,912
     - 
     - 6,879 hold delay cells; first route 1,964; M6 and M7 over the release unit
     - c6ff209 on run 15's tree; ``fhtx-route-15.rst``
   * - 15c
     - ``fhtx``
     - global route, clock on M4 to M7
     - -168.5
     - -19,885
     - -39.1
     - 443
     - 
     - 8,722 hold delay cells; first route 486; M3 and M4 at the elbow
     - c1d577e and 9ad9362 on run 15's tree; ``fhtx-route-15.rst``
   * - 16
     - ``fhtx``
     - tree, the builder's own latency balancing off
     - -153.3
     - -5,140
     - -42.9
     - 
     - 
     - groups 913 to 952 ps after 3,626 balancing buffers (run 15: 960 to 998); 5,332 hold delay cells
     - 0e96038
   * - 16
     - ``fhtx``
     - global route, broadcast trunks, 50 router iterations
     - -89.0
     - -1,522
     - -28.2
     - 0
     - 
     - 7,843 hold delay cells, 9.1% of 86,162 standard cells; the 18 worst are clock gate enables fed by ``desc_valid`` and ``gw_valid``
     - 0e96038; ``fhtx-route-16.rst``
   * - 16c
     - ``fhtx``
     - global route, clock gates as the last stage (trial)
     - -164.8
     - -9,015
     - -1.3
     - 0
     - 
     - 4,130 hold delay cells, 5.1% of 80,295 standard cells; balancing buffers swapped to SLVT by the repair
     - trial checkout of 0e96038; ``fhtx-route-16.rst``
   * - 16d
     - ``fhtx``
     - global route of 16c's tree, tree buffers kept out of the repairs (trial)
     - -149.0
     - -4,923
     - -13.9
     - 0
     - 
     - 4,158 hold delay cells; groups within 86 ps on the route (16c: 154)
     - trial; ``fhtx-route-16.rst``
   * - 16e
     - ``fhtx``
     - tree and global route of the committed flow
     - -107.1
     - -4,232
     - -19.1
     - 0
     - 
     - 7,858 hold delay cells, 9.3% of 84,209 standard cells; after the tree -96.8 ps, 1,828 balancing buffers
     - 3893613 in a second checkout; ``fhtx-route-16.rst``
   * - 17
     - ``fhtx``
     - detailed route of 16e's global route, twelve iterations; OpenRCX extraction
     - -77.8
     - -5,645
     - -24.7
     - 0
     - 37 router violations, all on M3
     - 7,858 hold delay cells (16e); sign-off's size, structure, placement, power, crossings, grid, macros, parasitics and corners passed, ir failed two of three items; drc stopped after 49 windows
     - 064d51f; ``fhtx-route-17.rst``
   * - 18
     - ``fhtx``
     - global route, holding register and grid write entries loaded on ready
     - -83.2
     - -1,312
     - -31.9
     - 0
     - 
     - 5,958 hold delay cells, 7.3% of 82,047 standard cells
     - cd3b806, b0f5a68; ``fhtx-route-17.rst``
   * - 18b
     - ``fhtx``
     - global route with resistance-aware layer assignment
     - -74.0
     - -3,676
     - -22.9
     - 0
     - detailed route stopped for memory
     - 4,509 hold delay cells, 5.6% of 80,578 standard cells
     - 198be7e; ``fhtx-route-17.rst``
   * - 19
     - ``fhtx``
     - global route, tree without the builder's insertion delay (trial)
     - -110.3
     - -6,388
     - +2.8
     - 0
     - 
     - 3,958 hold delay cells, 4.8% of 81,818 standard cells; after the tree -30.8 ps
     - a0044a6 in a second checkout; ``fhtx-route-17.rst``
   * - 20
     - ``fhtx``
     - global route, grid write increment after its register
     - -87.0
     - -4,947
     - +3.0
     - 0
     - 
     - 4,866 hold delay cells, 5.8% of 84,015 standard cells; the second route in a session of its own: -12.4 ps (TNS -184), hold -34.5 ps
     - 9b1044f, a0044a6; ``fhtx-route-17.rst``
   * - 21
     - ``fhtx``
     - global route, second route in a session of its own
     - -15.8
     - -174
     - +4.2
     - 0
     - 
     - 4,878 hold delay cells, 5.8% of 84,015 standard cells; rebuilt from synthesis on a new machine
     - dfa79fb; ``fhtx-route-21.rst``
   * - 21
     - ``fhtx``
     - detailed route to index 9; OpenRCX extraction
     - -50.8
     - -2,968
     - -39.1
     - 0
     - 70 router violations (51 shorts, 19 spacing)
     - ECO stage's route broke 7,785 nets and crashed; no final database
     - 726c600; ``fhtx-route-21.rst``
   * - 21
     - ``fhtx``
     - ECO stage and final database; sign-off's extraction
     - -210.7
     - -622.5
     - -3.7 (SS), -2.4 (FF)
     - 0
     - 205 router violations; lvs 11 shorts; drc M4.S.2 2 markers
     - 5,123 hold delay cells, 6.1% of 84,268 standard cells
     - 6ed7471; ``fhtx-route-21.rst``
   * - 22
     - ``fhtx``
     - global route, rebuilt from synthesis on a new machine
     - -15.8
     - -174
     - +4.2
     - 0
     - 
     - 4,878 hold delay cells, 5.8% of 84,015 standard cells; repeats run 21 to the figure
     - fb3f9a5; ``fhtx-route-22.rst``
   * - 22
     - ``fhtx``
     - detailed route to index 9; final stage without the ECO stage (override); sign-off's extraction
     - -58.5
     - -2,734
     - -5.4 (SS), -8.5 (FF)
     - 0
     - 96 router violations, all on M3 against supply via stacks; lvs 2 shorts
     - ECO stage's extraction -58.5 / -37.2 ps; ECO not run, so the figures are not the committed flow's
     - fb3f9a5, aebc5a2's ECO untried; ``fhtx-route-22.rst``
   * - 23
     - ``fhtx``
     - after the tree
     - -35.7
     - -265
     - +4.5
     - 
     - 
     - 4,061 hold delay cells; 68,956 synthesized cells (mends of df9bf03)
     - df9bf03; ``fhtx-route-23.rst``
   * - 23
     - ``fhtx``
     - global route
     - -21.8
     - -573
     - +3.8
     - 0
     - 
     - 
     - df9bf03; ``fhtx-route-23.rst``
   * - 23
     - ``fhtx``
     - detailed route to index 9; final stage without the ECO stage (override); sign-off's extraction
     - -55.7
     - -7,385
     - -0.2 (SS), -15.4 (FF)
     - 0
     - 135 router violations, 114 against supply via stacks on M3; lvs 2 shorts
     - ECO stage's extraction -55.7 / -39.4 ps; the stage was stopped by the kernel for want of memory, so the figures are not the committed flow's; 4,282 hold delay cells, 4.6% of 93,079 standard cells
     - df9bf03; ``fhtx-route-23.rst``
   * - 23
     - ``fhtx``
     - ECO stage trial on the detailed route: repairs, whole route again to index 9, extraction
     - -490.4
     - -6,279
     - -2.4
     - 0
     - 150 router violations
     - 314 hold delay cells; the worst path is desc_data[14] behind two HB1xp67 that the hold repair put on its wire; no final database
     - df9bf03, ``eco.tcl`` of aebc5a2; ``fhtx-route-23.rst``
   * - 24
     - ``fhtx``
     - clock tree
     - -37.6
     - -67
     - -6.7
     - 
     - 
     - 4,239 hold delay cells; 79,928 synthesized cells (mends of d4bef7a and 8287eeb); three-cut supply stacks (ef7c469)
     - 8287eeb; ``fhtx-route-24.rst``
   * - 24
     - ``fhtx``
     - global route
     - -18.0
     - -694
     - -8.4
     - 0
     - 
     - 
     - 8287eeb; ``fhtx-route-24.rst``
   * - 24
     - ``fhtx``
     - detailed route to index 9
     - 
     - 
     - 
     - 0
     - 88 router violations, 13 against the supply; 69 in one spot of 5 x 6 um at (370, 208) um
     - ECO stage's extraction -91.0 / -22.6 ps (TNS -24,160 ps); its repairs reached -11.7 / +3.8 ps on estimates, whole route not finished at the landing
     - 8287eeb; ``fhtx-route-24.rst``
   * - 24
     - ``fhtx``
     - ECO stage (repairs, whole route again to index 9), final database, sign-off
     - -467.2
     - -12,030
     - -4.3
     - 0
     - 1 router violation, a VDD short on M3
     - 4,831 hold delay cells, 4.5% of 106,899 standard cells; setup behind 107 HB1xp67 repeaters of the stage's first repair_design, which ran without the flow's dont-use list; hold at FF
     - 8287eeb, ``eco.tcl`` of acf23da; ``fhtx-route-24.rst``
   * - 24b
     - ``fhtx``
     - ECO stage with the flow's dont-use list, on a copy of run 24's detailed route; final database, not signed off
     - -239.7
     - -9,887
     - -7.9
     - 0
     - 4 router violations, supply shorts on M3
     - the stage's extraction; setup behind a BUFx2 repeater on a 54 fF wire, the stage's repairs judging new nets without wire estimates
     - 8287eeb, ``eco.tcl`` of fe9d7e9; ``fhtx-route-24.rst``
   * - 24c
     - ``fhtx``
     - ECO stage with estimates for new nets, the tree balanced on the extraction, a new global route, the whole route to 20 iterations and threshold swaps on its extraction; final database
     - -67.6
     - -13,593
     - -13.6
     - 0
     - 0 router violations (after iteration 13)
     - the stage's extraction; 5,607 delay cells, 5.2% of 108,463 standard cells; flat -76.0 ps at SS, hold -13.6 ps at FF on scan inputs
     - 8287eeb, ``eco.tcl`` of 2c18ac3; ``fhtx-route-24.rst``
   * - 25
     - ``fhtx``
     - ``make signoff`` from a clean checkout of 6bd0db2: global route step
     - -28.4 (first route)
     - 
     - -38.3 (first route)
     - 0
     - 
     - stopped in ``repair_design`` with GRT-0183 on ``_001464_``, a net that its new repeater took round the notch's south-west corner
     - 6bd0db2 (RTL of 8287eeb); ``fhtx-route-25.rst``
   * - 25
     - ``fhtx``
     - ``make signoff`` from a clean checkout of fb9dccd: global route step and second route
     - -20.4
     - -1,100
     - -8.6
     - 0
     - 
     - repairs on the first route's parasitics read back from SPEF (+0.03 ps there), no incremental route
     - fb9dccd (RTL of 8287eeb); ``fhtx-route-25.rst``
   * - 25
     - ``fhtx``
     - ``make signoff`` from a clean checkout of fb9dccd: detailed route to index 9
     - 
     - 
     - 
     - 0
     - 76 router violations, 33 of them shorts
     - the ECO stage's extraction -99.3 / -20.3 ps and its repairs -55.8 / +6.0 ps on estimates; stopped at the landing in the stage's whole route
     - fb9dccd (RTL of 8287eeb); ``fhtx-route-25.rst``
   * - 26
     - ``fhtx``
     - ``make signoff`` from a clean checkout of 1c7fd6d on a second machine: tree and global route step
     - -28.4 (first route); +0.03 (step's parasitics)
     - 
     - -8.65 (step's parasitics)
     - 0
     - 
     - run 25's figures repeated; the partition's sign-off steps pass (SIGNOFF PASS ``grid_bank``); the step read the first route from a SPEF whose cap lines lack 3.33% of the wire capacitance
     - 1c7fd6d (RTL of 8287eeb); ``fhtx-route-26.rst``
   * - 26
     - ``fhtx``
     - ``make signoff`` continued at 42bb44f: global route step with each net's missing capacitance put back on its pins, and second route
     - -18.3
     - -793
     - -8.6
     - 0
     - 
     - first route read back at -28.40 ps (router -28.37 ps); repairs to +0.23 ps; detailed route stopped at the landing
     - 42bb44f (RTL of 8287eeb); ``fhtx-route-26.rst``

Records of the runs that decided something: ``grid_bank-placement.rst``
(runs 1 to 3), ``fhtx-placement.rst`` (runs 4 to 8), ``fhtx-route.rst``
(runs 9 and 10), ``fhtx-route-11.rst`` (run 11), ``fhtx-route-12.rst`` (run 12), ``fhtx-route-13.rst`` (runs 13 and 13b), ``fhtx-route-14.rst`` (run 14 and placement trial 15a), ``fhtx-route-15.rst`` (runs 15, 15b and 15c), ``fhtx-route-16.rst`` (run 16, trials 16c to 16e), ``fhtx-route-17.rst`` (runs 17 to 20), ``fhtx-route-21.rst`` (run 21), ``fhtx-route-22.rst`` (run 22), ``fhtx-route-23.rst`` (run 23 and its ECO stage trial), ``fhtx-route-24.rst`` (runs 24, 24b and 24c), ``fhtx-route-25.rst`` (run 25), ``fhtx-route-26.rst`` (run 26),
``bench-latency-constant.rst`` and ``bench-mutants.rst``.
