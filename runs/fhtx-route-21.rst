Run 21: the committed flow from synthesis on a new machine
==========================================================

The machine was replaced between sessions and no build folder survived, so
run 21 builds both levels again from the committed files, in a fresh build
folder: ``make grid_bank-views`` (four threads), then ``make fhtx`` at
dfa79fb (eight threads to the global route, twelve for the detailed route).
It carries every change of ``fhtx-route-17.rst`` (runs 18 to 20), the second
global route in a session of its own (``global_route_resume.tcl``), the top
grid's M2 to M7 stacks at a 78 nm cut pitch, and the ECO stage ahead of the
fillers. Timing is at SS unless a line says otherwise.

Partition
---------

``signoff run signoff/grid_bank.toml -j 4`` on the rebuilt partition gave
SIGNOFF PASS, 28 passed, with the figures of its earlier runs: setup +28.5
ps, hold +10.5 ps (``grid_bank-signoff.rst``).

Tree and global route
---------------------

::

   partition_taps: latest top group 751.4 ps, partition pins wanted by 515.1 ps
   clock_balance: before: 2388 groups, mean arrival at SS from 532.9 to 892.8 ps
   clock_balance: after:  2388 groups, mean arrival at SS from 882.8 to 925.5 ps
   after the tree: setup -2.1 ps (TNS -28 ps), hold -1.2 ps, 4,554 hold delay cells
   first route:    setup -24.2 ps, hold -10.3 ps, overflow 0
   repair_design: 206 buffers in 149 nets; hold_fix: 321 delay cells
   second route, in a session of its own:
                   setup -15.8 ps (TNS -174 ps), hold +4.2 ps, overflow 0
   clock_balance: final global route: 2388 groups from 874.3 to 931.4 ps

The tree step repeats run 20's to the figure. The second route, now in a
session of its own, keeps the first route's setup (run 20 in the flow's
session: -87.0 ps) and meets hold. Its worst endpoints are the grid write
entries' ``follows`` flags (-15.8 ps), the section store's ``selected``
register (-11.1 ps), bank 4's write data (-10.8 ps) and lane data into
``u_gather`` (-8.3 ps). The top holds 4,878 hold delay cells, 5.8% of 84,015
standard cells (taps and partitions not counted). Global route wire length
1,745,145 um; M6 at 11.3% and M7 at 5.7% of their tracks.

Detailed route
--------------

The first detailed route, with the bound at index 11, 12 threads::

   violations after each iteration, index 0 to 10:
   49,104  12,656  11,130  1,511  406  218  134  92  70  70  83
   index 11, the first on stubborn tiles: stopped by the kernel for memory
   at 49.0 GB, 20% into it, after 1 h 15 min; no database written

Indices 8 to 10 ran on guide tiles. Run 16's route was stopped the same way
in index 12, its first on stubborn tiles. 726c600 ends the route at index 9,
where this run had 70 violations, since index 10 added 13; the route was
started again from the same global route.

The second detailed route, at 726c600, gave the same violations iteration
for iteration and ended at index 9 with 70 (51 shorts, 19 metal spacing),
1 h 14 min at 12 threads, and wrote ``5_2_route.odb``.

ECO stage
---------

The ECO stage (``eco.tcl``, ahead of the fillers) extracted the routed
database with OpenRCX and read it back for each corner::

   worst slack max -50.80
   worst slack min -39.05
   tns max -2968.30

against -15.8 ps, +4.2 ps and -174 ps on the global route. Its repairs then
inserted 38 buffers for slew in 36 nets, resized 42 cells (30 of them to
another threshold voltage) and inserted 215 hold buffers: 283 cells new or
changed, 573 nets to route again, and 62 more nets that carried the detailed
route's violations. Its detailed route reported ``checkConnectivity break``
on 7,785 nets after its first iteration, among them nets that the stage had
not touched and the output port ``tx0_tdata[8]``, and then stopped with a
segmentation fault, 21 minutes in; no database was written. The cause is not
yet known. The stage's approach follows the flow's ECO notes (wires of the
changed nets destroyed, incremental global route, detailed route on the
routed database); the next attempt reads the first broken nets' wires and
guides in a scratch session of the routed database before anything changes.

Not run on this database: fill and the final stage, the picture, sign-off,
``make measure``, the scan shift and the views. The extracted figures above
are the top's first on the ECO stage's committed settings, before its edits.
