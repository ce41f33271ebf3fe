Runs 17 to 20: the first routed top on the required outline, input-fed gates, resistance-aware layers
=======================================================================================================

Run 17 is the detailed route of trial 16e's global route, whose flow files
equal 064d51f's (``fhtx-route-16.rst``). Runs 18 to 20 start again from
synthesis or from the tree with the changes below, each in a checkout and
build folder of its own, with the partition's views of the main build
(``FHTX_VIEW_TARGET`` empty and ``FHTX_VIEWS`` naming them). Timing is at SS
on the global route's parasitics unless a line says otherwise.

Run 17: detailed route, fill and final files
--------------------------------------------

``make fhtx-route`` at 064d51f on trial 16e's tree and global route, 12
threads. The router's violations after each of its twelve iterations::

   45,892  9,006  7,050  593  211  109  64  42  38  38  37  37
   cpu time = 12:06:08, elapsed time = 01:34:39, peak = 25749.90 (MB)

The 37 left are all on M3: 35 metal spacing, one end-of-line keep-out and one
short. Each lies between a net of the scan enable's buffer tree, at a scan
flip-flop's ``SE`` pin, and ``VSS``, whose M3 landing pads of the M2 to M7
via stacks sit in a column under every M7 strap (x 359.6, 445.7, 510.9 and
575.3 um among them). The router left them unchanged from its ninth
iteration on.

The flow's fill and final stages then ran from the same folder. The first
attempt rebuilt synthesis, floorplan and the first placement stages, because
a source file of the checkout had been edited after them; it was stopped in
global placement, before any later result was touched, and those files were
restored from the trial's folder, where the same flow had written them. The
routed database passes the floorplan check with routes (73 items, among them
``crossings``: no top net crosses a partition on a layer other than M7).

Extracted with OpenRCX and read back for each corner, run 17 gives::

   worst slack max -77.75
   worst slack min -24.74
   tns max -5644.79

against -107.1 ps, -19.1 ps and -4,232 ps on its global route. The
extraction alone annotates one corner: read once, the same database showed
+81.4 ps of setup and -141.6 ps of hold, so the ECO stage reads the SPEF back
for each corner.

Run 17's sign-off and ECO test
------------------------------

``signoff run signoff/fhtx.toml`` on run 17's final files, in two parts, each
with its own output folder. The first passed ``size``, ``structure``,
``placement``, ``power`` and ``crossings``, with ``antenna`` not applicable;
its ``drc`` was stopped after 49 of its 690 windows, about a minute each.
Those 49 windows held 118,599 markers, most in rules that stock blocks break
too (the via arrays' ``V2.M3.AUX.2`` to ``V7.M8.AUX.2``, ``LIG.S.4-5``,
``M4.S.5``, ``M5.W.2``, ``M5.S.5``); the largest class beyond them was
``V6.S.1-2-3`` with 13,159 markers, the V6 cuts of the top grid's M2 to M7
stacks at their default pitch. a2db9d1 sets that connection's cut pitch to
78 nm, as the partition grid's M6 to M7 connection has. The second part
passed ``grid``, ``macros``, ``parasitics`` and ``corners``; ``ir`` failed two
of its three items, with 1.15% of drop read on ``VDD``; the rest of its
report, and the ``slack``, ``clocks``, ``electrical``, ``sdc``,
``constrained``, ``exceptions`` and ``levels`` items still running, were
lost when the machine was shut down.

The ECO stage (b4b8081) was run on run 17's routed database up to its
incremental global route: 73 buffers for slew, 110 cells resized and 1,070
hold delay cells, 1,358 cells new or changed and 2,731 nets to route again.
Its worst setup endpoint, a clock gate enable, was unchanged. Its detailed
route was not run on that database.

Scratch global routes of trial 16e's database
----------------------------------------------

The worst write data path of trial 16e, bank 4's ``wr_data[332]``, was read
again on a global route of the same database. Two of its six trunk segments
ran on M2 for 81 and 74 um, and one segment's wire took 82 ps::

   broadcast_net_258_1347  189.24 um: M2 80.94, M3 22.80, M5 85.50
   broadcast_net_258_1350   97.47 um: M2 74.10, M3 23.37

.. list-table::
   :header-rows: 1

   * - Global route of trial 16e's database
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - flow's arguments
     - -87.8
     - -20.0
     - 0
   * - and ``-critical_nets_percentage 10``
     - -87.8
     - -20.0
     - 0
   * - and ``-resistance_aware``
     - -23.5
     - -3.9
     - 0

The flow's global route is resistance-aware from 198be7e on.

Run 18: the input-fed clock gates removed in the RTL
-----------------------------------------------------

cd3b806 loads the descriptor holding register and the grid write entries
whenever ``desc_ready`` or ``gw_ready`` is high, and sets their valid flags
on the accepted transfer alone, so that no input reaches those clock gates'
enables. The ports behave exactly as before: sign-off's bench (16 of 16),
coverage (3 of 3) and mutants (2 of 2) pass, and so does the four-state
reset simulation. Run 18 is ``make build/fhtx/results/asap7/fhtx/base/5_1_grt.odb``
from synthesis at b0f5a68 (cd3b806 with the flow scripts' comments
shortened)::

   after the tree: setup -67.2 ps, hold -25.7 ps, 4,310 hold delay cells
   first route:    setup -91.0 ps, hold -32.5 ps, overflow 0
   second route:   setup -83.2 ps (TNS -1,312 ps), hold -31.9 ps, overflow 0

The worst endpoint is now ``u_grid_write.accept_next[11]`` (-83.2 ps), the
increment of ``gw_slot`` on the input's path, then bank 4's write data. The
top holds 5,958 hold delay cells, 7.3% of 82,047 standard cells.

Run 18b: run 18's tree, resistance-aware global route
------------------------------------------------------

The global-route step again at 198be7e from run 18's tree::

   first route:  setup -33.2 ps, hold -23.7 ps, overflow 0
   repair_design: 207 buffers in 144 nets; repair_timing: 72 resized
   hold_fix: 199 delay cells added
   second route: setup -74.0 ps (TNS -3,676 ps), hold -22.9 ps, overflow 0

The worst endpoints are bank 4's write data (-74.0 ps) and the grid write
broadcast gate's enable ``move`` (-71.6 ps). The top holds 4,509 hold delay
cells, 5.6% of 80,578 standard cells. Between the first and second routes
setup lost 41 ps: the repairs are made on the first route, and the second is
a full route, whose layers differ. Its detailed route was stopped by the
kernel for want of memory 51 minutes in, in its second iteration (46,468
violations after the first), while a sign-off run and a synthesis shared the
machine; no database was written.

Trial 19: the tree builder without insertion delay
--------------------------------------------------

198be7e with ``-no_insertion_delay`` added to ``CTS_ARGS``, from run 18's
placement::

   partition_taps: latest top group 761.7 ps, partition pins wanted by 525.5 ps
   clock_balance: before: 2424 groups, mean arrival at SS from 563.9 to 889.0 ps
   clock_balance: after: 2424 groups, mean arrival at SS from 877.5 to 923.2 ps
   after the tree: setup -30.8 ps (TNS -36 ps), hold -1.9 ps, 3,787 hold delay cells
   first route:    setup -19.0 ps, hold -4.6 ps, overflow 0
   second route:   setup -110.3 ps (TNS -6,388 ps), hold +2.8 ps, overflow 0

The tree step is 36 ps better in setup and 24 ps in hold than run 18's, with
523 fewer hold delay cells (3,958 in all, 4.8% of 81,818 standard cells).
The latest group still sets the insertion, about 890 ps, so the tree is no
shallower. The second route again loses the first route's setup, here 91
ps: the broadcast gate's enable (-97.2 ps), bank 4's write data (-70.8 ps)
and lane data into ``u_gather`` (-61.6 ps).

Run 20: the grid write's increment and broadcast gate, no insertion delay
-------------------------------------------------------------------------

9b1044f keeps the last accepted slot and takes its increment after the
register, off the input's path, and loads the broadcast registers whenever
the head entry is valid (the partitions take ``wr_row`` and ``wr_data`` only
under ``wr_valid``). Sign-off's bench, coverage and mutants and the
four-state reset simulation pass. Run 20 is that RTL with trial 19's tree
setting, from synthesis (b4b8081 with both changes, a0044a6 and 9b1044f)::

   after the tree: setup -2.1 ps, hold -1.2 ps, 4,554 hold delay cells
   first route:    setup -20.0 ps, hold -4.0 ps, overflow 0
   hold_fix: 312 delay cells added
   second route:   setup -87.0 ps (TNS -4,947 ps), hold +3.0 ps, overflow 0

The top holds 4,866 hold delay cells, 5.8% of 84,015 standard cells. The
increment and the broadcast gate have left the worst endpoints; bank 4's
write data (-87.0 ps) and lane data into ``u_gather`` (-43.6 ps) remain, all
of them after the second route.

The second route
----------------

From run 20's database as the repairs left it (``5_1_grt_repaired.odb``), a
scratch session legalized it as the flow does, took placement estimates
(setup -74.0 ps on them) and routed it again with the flow's arguments::

   worst slack max -12.36
   worst slack min -34.45
   tns max -183.59

against -87.0 ps, +3.0 ps and -4,947 ps in the flow's own second route, whose
session still held the first route's parasitics, stale after the repairs
and legalization. The worst endpoints are again bank 4's write data, now
within 12.4 ps. Hold is 34.5 ps short on the new layers, and nothing repairs
it before the detailed route; the ECO stage does, on extracted parasitics.
