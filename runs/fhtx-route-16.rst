Run 16: broadcast trunks, the router's iterations, the tree builder's own balancing off
=====================================================================================

Run 16 starts from run 15's placement (``3_place.odb`` of 25a42d6, which no
change below touches). It ran ``make fhtx-cts`` and ``make
build/fhtx/results/asap7/fhtx/base/5_1_grt.odb`` at 0e96038 with nothing
set on make's command line. The figures are the tool's lines from the logs
under ``build/fhtx/logs/asap7/fhtx/base`` and reports read from the
databases with the flow's own parasitics.

What run 15c's paths showed
---------------------------

Run 15c's global route (``fhtx-route-15.rst``) ended at -168.5 ps. Its 300
worst endpoints, read from its database on the route's parasitics:

- 141 were write data pins of bank 4 and 16 of bank 3. The worst, bit 348,
  left ``u_grid_write.wr_data[348]`` at x 103 um and reached bank 4's pin
  at x 577 um through a chain of eight BUFx2 and BUFx3 cells up to 120 um
  apart that the placement's repair had left, one of them driving 40.6 fF
  with a 417 ps slew: 750 ps of wire and buffers in a 904 ps period.
- 99 were lane data returns into ``u_gather``.
- The rest were clock gate enables fed by inputs: ``desc_valid`` into
  ``u_release.u_hold_gate`` and ``gw_valid`` into ``u_grid_write``'s entry
  gates.

The clock paths of the same report were up to 30 cells deep. The tree builder
had put 17 buffers (410 ps at SS) at the root of its register tree and up to
11 more on gated branches, balancing its register tree against the clock
gates and partitions. ``clock_balance.tcl`` then added its own 3,704, so the
latest group arrived at 998 ps, more than a period after the ``clk`` pin.
The tree builder also counted clock gates as macro sinks and grouped them by
four over up to 372 um.

The global route's overflow (486 on the first route, 443 on the second) lay
on M3 and M4 at the central channel's mouth, with M6 and M7 at 11% and 2%
use. The router ran only three extra iterations, a bound set in run 9, when
the overflow was about 95,000.

Fixes (0e96038)
---------------

- ``broadcast.tcl``, at the start of the global-route step: every net that
  reaches three or more partitions loses its placement buffers and becomes a
  trunk along the spine, at a height of its own, with a BUFx6f every 80 um
  east and west of its driver, each load hung on the segment above it.
- ``GLOBAL_ROUTE_ARGS``: 50 congestion iterations, the router's default.
- ``CTS_ARGS``: ``-delay_buffer_derate 0``, and macro clusters of at most
  10 sinks within 60 um.
- ``partition_taps.tcl``: a partition's ``clk`` pin moves up the tree while
  the partition is the latest group.

A scratch trial on run 15c's tree (its ``4_cts.odb``) with the trunks, before
the commit, gave on the first global route setup -151.9 ps against 15c's
-181.5 ps, with no write data pin among the 60 worst endpoints, and with 50
iterations zero overflow after five extra iterations, in 1 min 42 s.

The tree
--------

::

   clock_balance: before: 2414 groups, mean arrival at SS from 726.6 to 923.1 ps, median 829.3
   clock_balance: 3626 buffers added
   clock_balance: after: 2414 groups, mean arrival at SS from 913.1 to 951.5 ps, median 928.5
   hold_fix: 5332 delay cells added, 24 endpoints left for setup or as outputs
   worst slack max -153.32, worst slack min -42.86, tns max -5140.48

The groups arrive about 45 ps earlier than in run 15 (960 to 998 ps). No
partition pin moved: the partitions' registers (730 to 783 ps) were earlier
than the top's latest group. Still 208 buffers named ``delaybuf`` stand in
the macro tree: the builder delays the clock gates' branches by the
partitions' insertion delay of 236 ps, which it reads from their views,
without counting what lies below each gate.

Global route
------------

::

   broadcast: 393 nets rebuilt as trunks, 7542 buffers removed, 2064 repeaters added
   first route:  overflow 0 (after five extra iterations), setup -173.0 ps, hold -54.4 ps
   repair_design: 3,571 buffers in 2,006 nets, 80 resized, 2,341 s
   repair_timing: 300 moves, 297 s
   hold_fix: 2511 delay cells added, 29 endpoints left for setup or as outputs
   second route: overflow 0
   setup -88.97 ps (TNS -1,521.6 ps), hold -28.19 ps
   clock_balance: final global route: 2414 groups, mean arrival at SS from 879.3 to 1017.5 ps, median 977.1

Against run 15c the overflow went from 443 to 0, setup from -168.5 to
-89.0 ps and total negative slack from -19,885 to -1,522 ps. The 18 worst
endpoints are all clock gate enables fed by inputs (``u_release.u_hold_gate``
from ``desc_valid``, -89.0 ps; ``u_grid_write``'s entry gates from
``gw_valid``, -83.3 ps); the next, ``u_release.cr_section``, miss by
27.8 ps. The top holds 7,843 hold delay cells, 9.1% of its 86,162 standard
cells (taps excluded), against 8,722 (9.8%) in run 15c.

The slew repair took 39 minutes and most of its 3,571 buffers went beside
partition pins: the partition's view limits each input's transition to
60 ps, and a scratch report of the trunks on a global route counted 3,023
partition pins over it (48 ps with the 20% margin). The trunks now end in a
buffer beside each partition pin (next run). The groups spread over 138 ps
on the route's parasitics, against 38 ps on placement estimates; the balance
is still made on estimates.

Detailed routing was not started: setup is 89 ps short.

Trial 16c: clock gates as the last stage, no insertion delay, balance by subtree
-----------------------------------------------------------------------------------

A trial in a second checkout of 0e96038 with these changes, from run 16's
placement, ``make fhtx-cts`` and the global-route step with the checkout's
own build folder (``FHTX_VIEW_TARGET`` empty, so that it read the main build's
partition views, and 6 and 8 threads):

- ``gate_leaves.tcl``, in the tree step before the balance: the tree
  builder's buffers below every clock gate are removed, the gate's registers
  split by location into parts of at most 24, and each part gets a copy of
  the gate at its centre, sized to its load (ICGx2, ICGx3, ICGx5);
- ``-no_insertion_delay`` for the tree builder, so that it no longer delays
  the gates' branches by the partitions' insertion;
- ``balance_hierarchy`` in ``clock_balance.tcl``: each tree cell first gets
  one BUFx4 for each 30 ps that the earliest sink below it lacks, less what
  its ancestors got, before the group rounds;
- ``broadcast.tcl`` ends every trunk in a BUFx2 beside each partition pin.

::

   gate_leaves: 723 clock gates, 3324 buffers below them removed, 445 copies added,
     1168 gates now drive their registers directly
   partition_taps: latest top group 743.8 ps, partition pins wanted by 507.6 ps
     (seven of the eight pins moved one to three levels up)
   clock_balance: before: 1383 groups, mean arrival at SS from 536.6 to 815.9 ps, median 635.5
   clock_balance: subtrees: 761 buffers
   clock_balance: 4473 buffers added
   clock_balance: after: 1383 groups, mean arrival at SS from 805.9 to 838.4 ps, median 818.5
   hold_fix: 3095 delay cells added, 0 endpoints left
   after the tree: setup -120.4 ps, hold +5.4 ps, TNS -4,478 ps
   broadcast: 393 nets rebuilt as trunks, 7558 buffers removed,
     2064 repeaters and 3144 pin buffers added
   first route: overflow 0, setup -169.9 ps, hold -30.2 ps
   repair_design: 205 buffers in 150 nets, 145 s (run 16: 3,571 buffers, 2,341 s)
   repair_timing: 357 cells resized, 334 of them to another threshold voltage
   hold_fix: 1035 delay cells added, 0 endpoints left
   second route: overflow 0, setup -164.75 ps (TNS -9,015 ps), hold -1.34 ps
   clock_balance: final global route: 1383 groups from 760.6 to 914.9 ps, median 870.0

The top holds 4,130 hold delay cells, 5.1% of its 80,295 standard cells
(run 16: 7,843, 9.1%), and hold is met within 1.4 ps. The groups arrive
about 110 ps earlier than in run 16. Setup is worse: the 20 worst endpoints
are the input-fed gates again, now split into copies (``u_grid_write``'s
entry gates: 16 copies on one enable, -161.2 ps; ``u_release.u_hold_gate``,
-164.8 ps), and the input delay's reference register and those gates lie in
different branches of the tree, so the 5% derates count on about 800 ps of
clock path on each side.

The groups spread over 154 ps on the route, against 32 ps after the balance.
Read on the same placement estimate, the groups of the tree step's database
and of the global-route step's differed by -18.8 ps on average (standard
deviation 19.0 ps), 171 groups by more than 40 ps and up to 108 ps: the
setup repair of the global-route step had swapped chains of balancing
buffers and clock gates from LVT to SLVT (``clkbal_*`` BUFx4 and
``ICGx3_ASAP7_75t_L`` read back as ``_SL``). The placement estimate's own
error against the route's parasitics is small beside that: 62.7 ps on
average (standard deviation 8.5 ps) with M6's values, 23.8 ps (5.3 ps) with
M5's.

Trial 16d: the tree's cells kept out of the repairs
---------------------------------------------------

The global-route step again from trial 16c's tree, with ``set_dont_touch``
on the clock tree's cells around the slew, setup and hold repairs. With the
clock gates among them the slew repair stopped (``RSZ-3006``, no buffer
could go ahead of a gate's enable), so the gates were left out and only the
tree's 4,916 buffers kept::

   repair_timing: 339 cells resized, 316 to another threshold voltage
   hold_fix: 1063 delay cells added, 2 endpoints left
   second route: overflow 0, setup -148.95 ps (TNS -4,923 ps), hold -13.93 ps
   clock_balance: final global route: 1383 groups from 831.6 to 917.6 ps, median 883.6

The groups' spread on the route fell from 154 to 86 ps and total negative
slack from -9,015 to -4,923 ps; the worst endpoints are still the gates fed
by ``desc_valid`` (-149.0 ps) and ``gw_valid`` (-88.8 ps).

Trial 16e: the committed flow of 3893613
----------------------------------------

The same second checkout, its flow files equal to 3893613's (run 16's flow
with the pin buffers, the balance by subtree and the tree's buffers kept
out of the repairs in both steps), from run 16's placement::

   clock_balance: 1828 buffers added (run 16: 3,626)
   clock_balance: after: 2414 groups, mean arrival at SS from 913.1 to 959.1 ps, median 927.9
   hold_fix: 4949 delay cells added, 8 endpoints left
   after the tree: setup -96.8 ps (run 16: -153.3), hold -5.7 ps (-42.9), TNS -1,404 ps (-5,140)
   broadcast: 393 nets rebuilt as trunks, 7566 buffers removed, 2064 repeaters and 3144 pin buffers added
   first route: overflow 0, setup -98.0 ps, hold -24.4 ps
   repair_design: 246 buffers in 179 nets, 179 s; 5,703 tree buffers kept out
   hold_fix: 2909 delay cells added, 11 endpoints left
   second route: overflow 0, setup -107.1 ps (TNS -4,232 ps), hold -19.1 ps
   clock_balance: final global route: 2414 groups from 955.9 to 1033.3 ps, median 990.0

Against run 16 the tree step is better by 57 ps of setup and 37 ps of hold,
and the groups spread over 77 ps on the route against 138. The global route
ends 18 ps worse in setup (-107.1 against -89.0 ps) and with 7,858 hold
delay cells (9.3% of 84,209 standard cells). The worst endpoints are
``u_release.u_hold_gate`` from ``desc_valid`` (-107.1 ps), and the write
data of bank 4 is back among them (-84.7 ps): the BUFx2 beside each pin adds
its own delay to the trunk's last segment. The gates fed by ``gw_valid``
miss by up to 58.7 ps.

What the flow keeps
-------------------

The clock gates as the last stage and ``-no_insertion_delay`` did not improve
setup, and are not in the flow. The pin buffers of the trunks, the balance by
subtree and the tree's buffers kept out of the repairs (in the tree step as
well as the global-route step) are, from 3893613 on. The pin buffer's size
and the input-fed gates' enables are what trial 16e leaves to the next run.

Detailed route of run 16
------------------------

Run 16's global-route database was routed in detail with the flow's route
stage (``make fhtx`` at d6f6740, 12 threads). The router brought the
violations from 46,769 after its first iteration to 9,212, 7,285, 746, 212,
107, 71, 52, 44, 44 and 31 in the next eleven (86 minutes, up to 25 GB). In
its thirteenth iteration, the first on stubborn tiles, the process grew past
43 GB and the kernel stopped it for want of memory, with no database
written. The route was bounded (284557d) and started again from the same
global route with the flow's route stage alone, since the tree step's inputs
had changed since run 16. It repeated the first run's counts exactly, to 31
violations after twelve iterations, and then ran the thirteenth as well: the
bound is the last iteration's index, not their number. The kernel stopped
it again, at 49 GB. The bound is now 11 (5d76b2e), and a third attempt was
started from the same database at 04:04 UTC; its result is not recorded
here.
