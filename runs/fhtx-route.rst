Top: clock tree, routing and sign-off (runs 9 and 10)
=====================================================

Run 9 takes the placement of run 8 (RTL of 056be45, the same placed
database) through a rebuilt clock-tree step and global routing; its
detailed routing was stopped, as told below. Run 10 repeats the tree step
with the scan chains regrouped. Figures are at SS unless a corner is named,
read from the flow's logs under ``build/fhtx/logs``.

Clock tree: the builder's balance
---------------------------------

The tree builder split ``clk`` as in run 8::

   [INFO CTS-0011]  Clock net "clk" for macros has 310 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1814 sinks.

The macro tree carries the eight partitions' ``clk`` pins and the 302 clock
gates; 17,304 of the top's 19,118 ``clk`` registers hang below the gates. The
builder balances the macro tree's sinks by their pins, so a gate's own
subtree, and a partition's insertion behind its pin, are not counted. A
scratch session that built the tree again on run 8's placement read the
arrivals of each group of
sinks at SS (late) and FF (early), a partition's registers taken as its pin
plus the ``max_clock_tree_path`` of its view (233.6 ps at SS, 149.7 at FF):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS, min to max (ps)
     - FF, min to max (ps)
   * - partitions' registers
     - 8
     - 672.0 to 713.4
     - 399.3 to 442.4
   * - registers on the register tree
     - 1,814
     - 747.8 to 827.7
     - 413.2 to 470.3
   * - registers below clock gates
     - 17,304
     - 680.1 to 790.2
     - 372.0 to 437.3

The 405 ps of setup skew that ``report_clock_skew`` read in run 8 compares a
register with a partition's pin, without the view's insertion, so that
figure stays near 355 ps whatever the balance. The same session showed why hold repair
had so much to do: on run 8's worst hold path the launching register's
clock passed 7 of the builder's delay buffers and the capturing one's 10,
the 10 at the root of the register tree, and the two arrived 110 ps apart
at FF.

``-no_insertion_delay`` gave one tree without the split, with the registers
from 466.8 to 722.3 ps; ``-balance_levels`` changed nothing, and
``-macro_clustering_size 1`` crashed the tool (exit 139).

Clock tree: balancing after the builder
---------------------------------------

``flow/fhtx/clock_balance.tcl`` now runs after the tree, ahead of timing
repair. It groups the sinks (the registers on each leaf net, and each
partition's pin with its view's insertion added) and delays each group that
arrives more than 10 ps before the 95th percentile of the groups' means,
first ahead of whole clock gates, then ahead of single leaf buffers, one
BUFx4 a round::

   clock_balance: before: 2357 groups, mean arrival at SS from 675.7 to 787.0 ps, median 754.7
   clock_balance: target 775.6 ps, the 95 th percentile of the groups' means
   clock_balance: clock gates, round 1: 210 buffers
   clock_balance: leaf groups, round 1: 273 buffers
   clock_balance: 677 buffers added
   clock_balance: after: 2357 groups, mean arrival at SS from 765.6 to 813.1 ps, median 778.1

Setup repair then started from 222 violating endpoints, the worst at
-137.0 ps on a framer's clock-gate enable, and met the period but for
1 ps::

       final |      36 |     139 |      112 |      0 |     6 |    +0.0% |    0.054 |    -3836.2 |        0.0 |      0 | u_framer1.u_out_gate.u_icg/ENA

The partitions' scan inputs, which missed by up to 85 ps in run 8, now
meet, since the balance put the partitions' registers about 60 ps later.

Hold by rounds of delay cells
-----------------------------

The flow's ``repair_timing -hold`` started on the balanced tree from 16,180
endpoints under the 8 ps margin and -146.2 ns of total slack, and fixed
about 25 endpoints a minute (run 9a, stopped after 2,360 iterations at
-59.5 ns). Nearly all endpoints are scan links, where the next register's
``SI`` takes the previous one's output straight, and inputs held at 0 ps
against a tree of about 780 ps. With the 5% derates early and late, every
100 ps of tree below the two clock paths' common point costs about 10 ps of
hold, an estimate from the derates alone. ``flow/fhtx/hold_fix.tcl``
therefore puts one delay cell ahead of each violating net's violating pins
in a round, sized by the worst deficit, and times the design once a round::

   hold_fix: round 1: 16180 endpoints under 8 ps, worst -94.4 ps, total -169857.0 ps
   hold_fix: round 1: 15663 delay cells
   hold_fix: round 2: 4371 endpoints under 8 ps, worst -40.2 ps, total -17227.4 ps
   hold_fix: round 3: 392 endpoints under 8 ps, worst -7.0 ps, total -71.7 ps
   hold_fix: round 6: 1 endpoints under 8 ps, worst 7.9 ps, total 0.0 ps
   hold_fix: 19965 delay cells added, 0 endpoints left for setup or as outputs

The step ended, after legalization, at::

   worst slack max -0.95
   worst slack min 4.65
   tns max -1.85

with 88,805 cells (68,087 before the hold cells) in 19 minutes 25 seconds
at 8 threads. The delay cells are a fifth of the top's cells; most sit on
scan links. Run 10 below regroups the chains by clock net after the tree.

Global route
------------

The first global route ran with the stock 30 extra iterations. The overflow
that FastRoute reported every five iterations stood still at about 95,000
(``congestion-10.rpt`` to ``congestion-25.rpt``, 9,754 to 11,369 gcells). At
the end of the 30 it dropped the clock tree's non-default rule on the nets
through the worst gcells and began 30 more::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_186_clk
   [INFO GRT-0102] Start extra iteration 1/30

after which the overflow was 31,157 and, five iterations later, 33,355 over
9,347 gcells. That run was stopped after 78 minutes. A second, with three
iterations a round, restarted nine times, each time after dropping the rule
on 4 to 31 more clock nets, and was stopped too. The third takes the
non-default rule off all 646 clock nets that carry it before routing
(``flow/fhtx/pre_global_route.tcl``).

Where the overflow of the second round lay, by region and 50 um column of
the congestion report:

.. list-table::
   :header-rows: 1

   * - Region
     - Direction
     - Gcells over capacity
     - Where
   * - spine
     - horizontal
     - 5,436
     - 4,546 of them at x 300 to 350 um, west of the notch, around the
       section store and the lane merge
   * - bottom partitions' north edge
     - horizontal and vertical
     - 3,780
     - the gcells just inside the edge, where the partitions' pins lie under
       their abstracts' obstruction
   * - over the top partitions
     - both
     - 93
     - x 300 to 354 um
   * - spine
     - vertical
     - 38
     - 

Of the 9,347 gcells in the report, 3,869 have no capacity at all in the
direction that overflows.

The third route ended with overflow, as allowed, but the flow's step then
routes incrementally around power recovery without that allowance, and
stopped there after 17 minutes without writing a database::

   global_route -end_incremental -congestion_report_file build/fhtx/reports/asap7/fhtx/base/congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

With ``-allow_congestion`` given to that incremental route too, the step
went on to antenna repair and then lost its routes, again after 17 minutes::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Neither repair has work at the top (timing repair after global routing is
off, and the kit has no antenna rules), so the top now routes globally by a
step of its own, ``flow/fhtx/global_route_step.tcl``: the non-default rules
taken off, pin access, the main route, and the guides and database that
detailed routing reads. The main route's own report, the same in the last
three attempts, read::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1931068        567012           29.36%             9 /  1 / 12396
   M3             2367034        622510           26.30%             1 /  5 / 2905
   M4             1957091        724556           37.02%             5 /  1 / 6201
   M5             1777661        392609           22.09%             2 /  4 / 1217
   M6             1334451        387226           29.02%             5 /  1 / 3173
   M7             1161104        102312            8.81%             1 /  2 / 102
   Total         10528409       2796225           26.56%            23 / 14 / 25994

so R6 stays open: the top does not route globally without overflow.

With the routes' own estimated parasitics the timing fell far from the
tree step's::

   worst slack max -300.80
   worst slack min -105.46
   tns max -100649.34

No timing repair runs after global routing in this pass, so these misses go
to detailed routing and sign-off as they are.

Congestion map
--------------

``runs/fhtx_congestion_run9.png`` is drawn by ``scripts/congestion_map.py`` from
the global router's own capacity and usage of each gcell, as stored in
run 9's ``5_1_grt.odb``; its summary is ``runs/fhtx_congestion_run9.txt``. Horizontal
layers are on the left, vertical ones on the right, red above capacity and
dark grey exactly full (every gcell under a partition or the notch, whose
blocked tracks the router counts as used). Its overflow adds up to 25,956
against the router's 25,994; the database keeps one figure per gcell and
layer for both edge directions, which is the likely cause of the 38. The
script stops with exit status 1 on a database saved before global routing
(``no gcell grid``).

.. image:: fhtx_congestion_run9.png

The overflow lies in the spine from about x 300 um to the notch's west
edge at 354 um, across the spine's whole height, where the section store,
the lane merge and the clock tree's root meet, and in thin lines where nets
were routed across partitions whose tracks are all blocked.

Logic checks and scan shift on run 9's netlist
----------------------------------------------

Routing and fill change no logic, so while detailed routing ran, sign-off's
logic checks and the top's scan shift ran on the netlist of the
global-routed database (a scratch configuration equal to
``signoff/fhtx.toml`` but for its database; not a sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv
     - PASS, 6 of 6 items, 157 s
   * - rtl
     - PASS, 6 of 6 items, 1,388 s
   * - gatesim
     - PASS, 24 of 24 items: every bench run on the synthesized and this
       netlist, from three random starts and from all ones, 380 s
   * - structure
     - FAIL at first on three unread AHB inputs (``haddr[1:0]``,
       ``htrans[0]``), which the slave does not decode; allowed with that
       reason, then PASS
   * - crossings
     - FAIL at first on 64 crossings from the partitions' ``rt_data[7:4]``,
       which carry udCompParam's reserved bits tied to 0 inside each
       partition, so their view gives them no clock, and on the two reset
       inputs in ``shift``; listed, then PASS, 12 of 12 items
   * - scan shift (``scripts/scan_shift.sh``)
     - 40 passed, 0 failed: the top's 7 ``clk`` chains and its ``hclk``
       chain, and the eight partitions' four chains each, 14 minutes in
       Icarus

Detailed routing of run 9, stopped
----------------------------------

Detailed routing started on that global route, bounded first at 15 and then
at 3 iterations. Its first iteration went::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 248 violations.
       Completing 20% with 29909 violations.

with 20% of its work done 12 minutes in, after 14 minutes of preparation.
It was stopped, since it could not end in this session, and since routing
should start only from a global route without overflow and with timing
nearly met. The worst paths on the global route's estimates were wires
that the route had taken around the congestion, unbuffered, since no repair
runs after global routing::

   u_bank4/wr_data[4] (grid_bank)       1490.06 1790.56 -300.50 (VIOLATED)
             1618.8  540.6 1790.6 v u_bank4/wr_data[4] (grid_bank)

(a slew of 1,619 ps and 541 ps on the last net of the write broadcast to
bank 4), and the worst hold paths scan links into the section store, whose
entry clocks are routed through the same congestion::

   u_release.u_store.g_entry[34].entry_lane$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  634.13  519.70 -114.43 (VIOLATED)

Run 10: scan chains regrouped by clock leaf
-------------------------------------------

Of run 9's 19,965 hold delay cells, 17,457 drove a scan input, and 3,207
stood in the 50 um column just west of the notch where the overflow is. The
chains, stitched by location before the tree existed, changed clock net at
16,370 of their links. ``flow/common/scan_reorder.tcl`` now runs first after
the tree: it regroups each chain by the clock net at its flops, keeping its
ends and each synchronizer's two stages together::

   scan_reorder: 8 chains, links between different clock nets from 16370 to 3258
   hold_fix: round 1: 4199 endpoints under 8 ps, worst -94.4 ps, total -82932.6 ps
   hold_fix: 4875 delay cells added, 1 endpoints left for setup or as outputs

and the step ended with 73,703 cells instead of 88,805. Its first attempt
joined the first flop of each chain straight to its input buffer, dropping
the buffers that placement had put on that link::

   u_walker.rd_valid[0]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L) 1430.17 1693.53 -263.36 (VIOLATED)
             1547.4  512.9 1693.5 v u_walker.rd_valid[0]$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)

so each chain's links from its input buffer and to its output buffer were
to stay as placed. Before that repeat ran, the global route of run 10 read::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1931068        612842           31.74%             8 /  1 / 27958
   M4             1957091        755230           38.59%             8 /  1 / 16304
   Total         10528409       2984303           28.35%            27 / 18 / 58558
   worst slack max -499.95
   worst slack min -133.45

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (chains by location)
     - Run 10 (chains by clock net)
   * - links between different clock nets
     - 16,370
     - 3,258
   * - hold delay cells
     - 19,965
     - 4,875
   * - cells after the tree step
     - 88,805
     - 73,703
   * - global-route demand
     - 2,796,225
     - 2,984,303
   * - global-route overflow
     - 25,994
     - 58,558

A group's flops lie scattered along the chain's old course, so the links
grew long: even a second ordering, with each group following the chain's
old course and each next flop the nearest one left in its group, made the
links 4.4 times as long (28,990 to 126,446 um) in a scratch session on the
same tree. The saving in cells did not pay for the wire in the spine, so the
regrouping is not part of the flow, which stays that of run 9. The hold
cost of the scan links has to be settled where the chains are stitched,
during placement, by stitching in the order of the clock gates that the
flops hang on as well as of their places; that is the next run's work,
together with the congestion west of the notch and repair after global
routing (the worst setup paths there were unbuffered detours).

Sign-off of the top as it stands
--------------------------------

``signoff run signoff/fhtx.toml`` on the state of this record, with no routed
database of the top::

   SIGNOFF FAIL fhtx (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults

Lock, design, bench (16 of 16), coverage, mutants, size and goals pass, and
gatesim passes on the synthesized netlist. Every failure is the missing
``6_final.odb``, and ``record``, which has no row for the top yet; each
stands in ``signoff/pending``, and with those rows the same run reads::

   SIGNOFF OPEN fhtx (not signed off): 7 passed; open: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, record; not applicable: frozen, rebuilt, faults

The logic checks' results on run 9's netlist
are in the section above; the layout, timing and deck checks have not been
run on the top in any form.
