Run 12: the top's clock balance corrected, on run 11's placement
=================================================================

Run 12 repeats run 11's tree step and global-route step on run 11's placed
database (RTL of 4bcbe5d, the same ``3_place.odb``), with one change, in
``flow/fhtx/clock_balance.tcl`` (commit 030912d). Its detailed route was not
run; run 11's database went on to detailed routing instead, see below.

Diagnosis
---------

Run 11's balance left the groups' mean arrivals from 721.9 to 817.6 ps at SS
against a target of 731.9 ps. A scratch report of the latest groups on run
11's ``4_1_cts_setup.odb`` (each group with the cells that drive it, up to
the root) gave::

   LATE 817.6 clknet_leaf_170_clk_regs n=3
      clkbuf_leaf_170_clk_regs(BUFx12_ASAP7_75t_L) 789
      clkbal_71343198(BUFx4_ASAP7_75t_L) 746
      clkbuf_4_10_0_clk_regs(BUFx8_ASAP7_75t_L) 692
      clkbal_71443199(BUFx4_ASAP7_75t_L) 666
      clkbal_84743332(BUFx4_ASAP7_75t_L) 641
      clkbal_86943354(BUFx4_ASAP7_75t_L) 611
      clkbuf_3_5_0_clk_regs(BUFx8_ASAP7_75t_L) 572

and the same three balancing buffers ahead of ``clkbuf_4_10_0_clk_regs`` over
the six latest groups (802 to 817.6 ps). That buffer drives a few registers
of its own beside the next level's leaf buffers; the script delayed the
registers' group by a buffer ahead of the driver's input, which delayed the
driver's whole subtree. Run 11's record had put the overshoot down to the
clock gates' pass alone; that holds only for the later groups below a gate,
see below.

Fix
---

A group whose driver also drives other loads now gets its first buffer
between the driver and its own registers (``insert_buffer -load_pins`` on
the group's clock pins), and later ones ahead of that buffer.

A first trial also judged each clock gate by its latest group instead of the
mean of all its registers. It gave 1,241 balancing buffers (run 11: 879), and
setup repair after it still stood at -55 ps on a clock gate's enable after 170
passes, since the gate's clock then arrives earlier than the registers that
drive its enable. That trial was stopped there and not kept.

Tree step
---------

::

   clock_balance: before: 2381 groups, mean arrival at SS from 632.7 to 752.3 ps, median 708.6
   clock_balance: target 731.9 ps, the 95 th percentile of the groups' means
   clock_balance: 792 buffers added
   clock_balance: after: 2381 groups, mean arrival at SS from 721.9 to 789.6 ps, median 735.4
   hold_fix: 19350 delay cells added, 0 endpoints left for setup or as outputs
   worst slack max -2.71
   worst slack min 5.73
   tns max -11.75

The latest group left (789.6 ps) is seven registers behind a ``max_length``
buffer, one that a repair put on a clock net for wire length, below framer
0's C-plane clock gate (``u_framer0.u_cplane_gate.u_icg``). The gate's pass put three
buffers ahead of the gate for the mean of all its registers, of which this
group is the latest, so it overshoots as run 11's record said of the gates;
the latest-group rule of the trial above would avoid that, at the cost told
there. A second ``max_length`` buffer stands the same way below the gate of
``u_release.g_stream[0]``. The step took 44 minutes.

Global route
------------

The same step as run 11's (61 minutes)::

   Total         10528411       2587478           24.58%            11 / 11 / 4171
   worst slack max -211.81
   worst slack min -80.21
   hold_fix: 6137 delay cells added, 26 endpoints left for setup or as outputs
   Total         10528443       2594725           24.64%             9 / 11 / 5503
   worst slack max -146.63
   worst slack min -54.62
   tns max -8424.50

with the worst setup path again the write broadcast to bank 4
(``u_bank4/wr_data[151]``, -146.6 ps). The congestion map of this database
(``scripts/congestion_map.py``, not committed) puts 5,488 overflow in
gcells, none without capacity: M3 2,224, M2 1,281, M5 1,003, M7 667, the
worst gcells again west of the elbow (347.4, 189.5 um), and the scan nets'
straight runs over the bottom row of partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - groups' mean arrivals at SS (ps)
     - 721.9 to 817.6
     - 721.9 to 789.6
   * - balancing buffers
     - 879
     - 792
   * - setup, hold after the tree step (ps)
     - -13.3, +4.0
     - -2.7, +5.7
   * - hold delay cells, tree step
     - 19,507
     - 19,350
   * - overflow, main route after the tree
     - 4,174
     - 4,171
   * - overflow after repair and a second route
     - 3,824
     - 5,503
   * - setup, hold after repair (ps)
     - -138.0, -42.7
     - -146.6, -54.6
   * - TNS after repair (ps)
     - -9,664
     - -8,424
   * - cells
     - 94,672
     - 93,494

The correction closes the tree step's own setup and cuts the spread of the
groups by 28 ps, but changes little after global routing: the hold cells are
set by the scan links and the inputs, not by the spread, and the global
route's overflow and the write broadcast's slack move by as much between two
routes of nearly the same netlist. Run 12 is therefore not carried further in
this session; run 11's global route, which was ready, went to detailed
routing.
