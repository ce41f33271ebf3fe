Run 13: the clock on run 11's extracted wires, and a balance on the global route
================================================================================

Run 11's routed top spreads its ``clk`` registers over 262.4 ps on the
extracted wires, where the balance, made on placement estimates, had put
the groups' means within 95.7 ps. This record reads where that spread comes
from, tries two ways to cut the hold delay cells and the spread, and
repeats run 11's tree and global-route steps (run 13) with the balance done
again on the global route's parasitics. Figures are at SS unless a corner is
named; the scratch sessions named below ran on the flow's databases under
``build/`` and are not part of the flow.

Where the extracted spread comes from
-------------------------------------

A scratch session read every leaf group of run 11's ``6_final.odb`` with
its ``6_final.spef`` (the groups of ``flow/fhtx/clock_balance.tcl``: the
registers on one clock net, or a partition's ``clk`` pin with its view's
insertion delay added), and listed the latest with the cells up to the root.
The latest are the section store's entries, each behind its own clock gate::

   LATE 999.6 clknet_3_5_0_u_release.u_store.g_entry[26].u_entry_gate.gated_clk n=10
      clkbuf_3_5_0_u_release.u_store.g_entry[26].u_entry_gate.gated_clk(BUFx8_ASAP7_75t_L) 923
      clkbuf_1_1_0_u_release.u_store.g_entry[26].u_entry_gate.gated_clk(BUFx8_ASAP7_75t_L) 830
      clkbuf_0_u_release.u_store.g_entry[26].u_entry_gate.gated_clk(BUFx12_ASAP7_75t_L) 759
      u_release.u_store.g_entry[26].u_entry_gate.u_icg(ICGx1_ASAP7_75t_L) 737
      clkbal_16342648(BUFx4_ASAP7_75t_L) 704
      clkbuf_leaf_64_clk(BUFx12_ASAP7_75t_L) 656

Below each entry's gate the tree builder made three levels, which take about
240 ps on the extracted wires, since each entry's 65 registers are spread
over 188 to 230 um in x and 22 to 43 um in y (all 64 entries together lie in
x 243 to 474 um, y 175 to 219 um of ``6_final.def``), among the other 63
entries' registers: the store is placed
by bit, as its write data and its read multiplexer want, and every entry's
gate then reaches across the whole store.

The same groups on run 11's tree database (``4_cts.odb``) with placement
estimates, set beside their extracted arrivals:

.. list-table::
   :header-rows: 1

   * - Groups
     - Count
     - Estimated (ps)
     - Extracted (ps)
     - Extracted less estimated: mean, standard deviation (ps)
   * - free registers
     - 741
     - 722 to 817
     - 748 to 918
     - 103, 43
   * - behind other clock gates
     - 1,027
     - 722 to 760
     - 797 to 932
     - 135, 20
   * - section store entries
     - 605
     - 722 to 752
     - 789 to 1,003
     - 181, 53
   * - partitions' ``clk`` pins with the view's insertion
     - 8
     - 730 to 748
     - 805 to 888
     - 103, 27

Scaling the estimate does not cure it. The same session with other clock
wire values in place of M5's (``set_wire_rc -clock``) moved the mean error
and left the scatter as it was::

   m5     est 722-817  ext-est mean 136.6 sd 48.2  range 20..263
   m3     est 761-858  ext-est mean 85.1 sd 49.1  range -22..211
   m2     est 841-968  ext-est mean -6.8 sd 50.3  range -142..118
   m5x13  est 798-896  ext-est mean 44.3 sd 47.5  range -57..168

The global route's parasitics (``5_1_grt.odb``, ``estimate_parasitics
-global_routing``) come much nearer, and show that the tree was out of
balance there already (759 to 944 ps)::

   grt    est 759-944  ext-est mean 36.2 sd 18.2  range -23..78

So the balance has to be made on the routes, not on placement: a scatter of
48 ps between estimate and extraction is more than the whole 45 ps budget.

Scan chains regrouped inside windows (not kept)
-----------------------------------------------

Run 10 regrouped whole chains by clock net, which cut the hold delay cells
from 19,965 to 4,875 but made the links 4.4 times as long and more than
doubled the overflow. A scratch variant regrouped each chain only inside
windows of W consecutive flops, on run 12's tree before hold repair
(``4_1_cts_setup.odb``), and counted the hold misses on placement estimates:

.. list-table::
   :header-rows: 1

   * - Window
     - Links between clock nets
     - Link length (um)
     - Hold endpoints under 0
     - Setup WNS (ps)
   * - none
     - 16,368
     - 29,263
     - 11,796
     - -12.9
   * - 16
     - 12,484
     - 43,512
     - 9,421
     - -57.5
   * - 32
     - 10,705
     - 57,287
     - 8,190
     - -58.7
   * - 64
     - 8,905
     - 75,398
     - 6,827
     - -76.0

Each halving of the hold misses costs about twice the scan wire, and the
longer links cost setup, since a leaf group's registers are not contiguous
along a chain's bands of rows. It is not part of the flow.

More router iterations on run 11's routed database
--------------------------------------------------

A scratch session ran ``detailed_route`` again on run 11's ``5_2_route.odb``
(its wires kept, the global route's guides read from the same database), at
6 threads, to see whether more iterations close the spine. After 20 minutes
of preparation its first iteration worked from the existing wires and
ended, 55 minutes later, at::

   [INFO DRT-0199]   Number of violations = 15938.

against 17,326 that run 11's second iteration had left. Beside the whole
sign-off run, which needed 25 GB at that point, the two together ran the
machine out of memory and the kernel stopped the sign-off run; the router
was stopped 60% into its next iteration (still at 15,938) to let the
sign-off run again alone, and left no database. At that rate the spine
does not close by iterations alone: 1,388 violations an hour against
15,938.

Run 13: the tree balanced again on the global route
---------------------------------------------------

Run 13 repeats run 12's tree and global-route steps on run 11's placed
database (the same ``3_place.odb``) with three changes, all selectable in
``flow/fhtx/config.mk``:

- ``FHTX_GRT_BALANCE = 1``: after the global-route step's first route, the
  groups are balanced again with ``clock_balance.tcl`` on the routes'
  parasitics (judged on them, inserted on placement estimates, as
  ``hold_fix.tcl`` does), and the design is legalized and routed again.
- ``FHTX_CTS_HOLD_FIX = 0``: no hold delay cells in the tree step, so that
  hold is repaired once, on the balanced tree, in the global-route step.
- ``SLEW_MARGIN = 20``: slew is repaired 20% under the limit, against the
  788 pins over 320 ps that the electrical check found on run 11's routed
  database (the worst, 775 ps, on the store's write data: ``net35069``, a
  BUFx10 driving 64 entries' ``entry_data[0]`` over 47 fF of routed wire).

``clock_balance.tcl`` now also judges each round's groups before it inserts
any buffer, in the tree step as well; there run 13's groups came out at
721.9 to 789.9 ps against run 12's 721.9 to 789.6 ps, with the same 792
buffers. The tree step's log was not kept; its figures were read again from its
database (``4_1_cts.odb``) in a scratch session on placement estimates::

   clock_balance: tree step, read again: 2381 groups, mean arrival at SS from 721.9 to 789.9 ps, median 735.8
   worst slack max -13.01
   worst slack min -94.58
   HOLDVIOL 11790
   CELLS 68466 clkbal 792 holdfix 0

In the global-route step (``build/fhtx-r13-grt-crash.log`` for the first
attempt, then ``global_route_resume.tcl`` from its saved
``5_1_grt_repaired.odb``), at 6 threads:

.. list-table::
   :header-rows: 1

   * - Point in the step
     - Groups' mean arrivals (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - first route
     - 769.7 to 955.8, median 834.0
     - -281.4
     - -165.0
     - 4,060
   * - balanced (1,588 buffers: 759 ahead of clock gates, 829 ahead of leaf groups)
     - 887.6 to 955.8, median 903.1
     - 
     - 
     - 
   * - legalized and routed again
     - 853.9 to 979.9, median 916.4
     - -260.9
     - -165.2
     - 4,111
   * - repaired (345 slew buffers, 300 setup moves, 22,070 hold delay cells), legalized and routed again
     - 800.7 to 962.0, median 863.2
     - -385.8
     - -85.6
     - 4,561

The balance held within 68 ps only until the next route: each full route
took the clock's nets along other paths in the spine, and after the delay
cells went in the groups spread over 161 ps, against 185 ps in run 11 at the
same point. Setup repair had stopped at -306.9 ps on the store's write data
(``u_release.u_store.g_entry[53].entry_data[2]``), and after the second route
the write broadcast into banks 4 and 3 led::

   u_bank4/wr_data[5] (grid_bank)       1401.75 1787.52 -385.77 (VIOLATED)
   u_bank3/wr_data[5] (grid_bank)       1421.07 1733.25 -312.18 (VIOLATED)

Hold took 22,070 delay cells in all (run 11: 26,592), still more than a
fifth of the cells, since the groups moved again after they were counted.

The step's first attempt stopped in ``repair_design`` with a segmentation
fault in ``grt::GlobalRouter::addDirtyNet``, from the router's incremental
update of the balancing buffers' nets; the step now legalizes and routes
again right after the balance. Its second attempt stopped at the
legalization after the repairs::

   u_gather.lane_data\[127\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps u_gather.lane_data\[126\]$_DFF_P_ (SDFHx2_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

since setup repair had sized up a lane register that ``lane_registers.tcl``
places FIRM. The end of the step is now ``global_route_final.tcl``, which
hands FIRM cells to the legalizer first (594 of them here), and
``global_route_resume.tcl`` restarts it from the saved database, as it did
here.

Run 13 is worse than run 11 at the same point (setup -385.8 against -138.0
ps, overflow 4,561 against 3,824), so the committed configuration keeps the
balance in the tree step and hold there too (``FHTX_GRT_BALANCE = 0``,
``FHTX_CTS_HOLD_FIX = 1``), and keeps the slew margin. It was not routed
further.

Run 13b: the clock on M6 and M7
-------------------------------

In run 11's routed database 48% of the clock's wire lies on M2 and M3
(M2 30,176 um, M3 37,414 um, M4 40,978 um, M5 22,157 um, M6 5,427 um, M7
5,168 um, summed from ``6_final.def``), the layers with the highest
resistance (46 and 36 ohm/um in the platform's values, against 12 on M6),
while M7 carried 4.6% of its capacity in the global route. Run 13b is run
13 with ``MIN_CLK_ROUTING_LAYER=M6`` and ``FHTX_CLOCK_WIRE_LAYER=M6`` (the
tree's wires estimated with M6's values) on the make command line, so that
the router keeps the clock's nets on M6 and M7 (``pre_global_route.tcl``
sets the layers again, since the floorplan's setting is stored with the
database)::

   pre_global_route: clock nets on M6 to M7

.. list-table::
   :header-rows: 1

   * - Point
     - Run 13 (clock from M4)
     - Run 13b (clock on M6 and M7)
   * - tree step, balancing buffers
     - 792
     - 600
   * - tree step, groups on placement estimates (ps)
     - 721.9 to 789.9
     - 686.5 to 735.1
   * - first route, groups on its parasitics (ps)
     - 769.7 to 955.8
     - 712.7 to 841.1
   * - first route, overflow
     - 4,060
     - 5,682
   * - first route, setup and hold WNS (ps)
     - -281.4, -165.0
     - -265.4, -118.5
   * - balancing buffers in the global-route step
     - 1,588
     - 1,270
   * - balanced and routed again, groups (ps)
     - 853.9 to 979.9
     - 782.8 to 886.9
   * - balanced and routed again, overflow
     - 4,111
     - 5,614
   * - hold delay cells in the step
     - 22,070
     - 20,687
   * - repaired and routed again, groups (ps)
     - 800.7 to 962.0
     - 762.0 to 853.1
   * - repaired and routed again, setup WNS and TNS (ps)
     - -385.8, -59,614
     - -198.5, -30,825
   * - repaired and routed again, hold WNS (ps)
     - -85.6
     - -44.6
   * - repaired and routed again, overflow
     - 4,561
     - 6,282

On M6 and M7 the estimate comes nearer the route (the first route's spread
128 ps against 186) and the insertion delay falls by about 90 ps; at the end
of the step the groups spread over 91 ps (run 11 at the same point: 185 ps),
hold is within 45 ps with fewer delay cells, and setup is -198.5 ps (run 11:
-138.0 ps, on the same write broadcast into bank 4). But the clock's stacked
vias down to every register cost the spine 2,458 more overflow than run 11
(6,282 against 3,824), and each route still moves the groups by up to 36 ps.
Run 13b's step needed no restart: no FIRM cell was sized there. Its
settings stay options on the make command line until the spine's routing is
settled; it was not routed further.

What follows
------------

- The clock's routes have to stay put between the balance and sign-off:
  route the tree first and keep its wires while the signal nets are routed
  again, or balance on the detailed route's extraction as a scripted ECO
  stage, where the scatter against sign-off is smallest.
- The section store's entry gates each reach across the whole store; gate
  clones placed by the registers that they clock would shorten those
  subtrees (about 240 ps below each gate on the extracted wires).
- Hold delay cells stay at over 20,000, most of them on scan links between
  groups; the spine's routing does not converge with them (run 11).
- The write broadcast to banks 3 and 4 and the store's write data need
  buffering on their routed length: repair at the global route does not see
  what the detailed route makes of them.
