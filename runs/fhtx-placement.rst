Top: placement on the partitions' early views
=============================================

Runs: ``make fhtx-place`` and ``make fhtx-timing`` with ``flow/fhtx/*`` on
the RTL of commit 1f4fb39, the partitions as fixed macros from their placed
views (``grid_bank-views-early``), NUM_CORES=4, timing at SS with ideal
clocks and estimated wires.

Run 4 was the first placement on the designed floorplan: the L outline with
the notch blocked for placement and routing over the full stack, five
partitions in the bottom row, three mirrored about the x axis west of the
notch, the spine between them and the pins by interface. Its worst paths ran
inside the first framer's byte packer::

   Startpoint: u_framer0/u_packer/width[0]$_DFFE_PP_
   Endpoint: u_framer0/u_packer/offset[0]$_SDFFE_PN0P_
      3   45.4  304.6  250.6  445.3 v u_framer0/u_packer/_6496_/Y (INVx2_ASAP7_75t_L)
      3   51.4  198.0  364.3 1198.3 v u_framer0/u_packer/_6525_/Y (AND2x2_ASAP7_75t_L)
                            -661.0   slack (VIOLATED)

Six gates, but 45 to 51 fF on each: the packer's cells had spread along the
spine between the lane buffers and the link pins, so its shift-amount logic
drove wires of about 100 um. Placement regions for the lane group crashed
(signal 11 in the timing-driven step) or diverged (GPL-0307), because global
placement treats a region as a fence and counted the notch blockage inside
it. Run 5 instead fixed the 594 lane registers just east of the elbow before
global placement (``flow/fhtx/lane_registers.tcl``). Lane buffer 1 and
framer 1 then sit east of the elbow; lane buffer 0, framer 0, the walker and
the release unit still land west of it, not under the notch as planned.

Run 5 after global placement::

   Startpoint: desc_valid (input port clocked by clk)   -29.2   slack (VIOLATED)
   worst slack max -29.17, tns max -29.17

which is within the 45 ps that the trial allows. Legalization and
``repair_design`` then made it worse::

   desc_valid (in) ... u_release/place39829/Y (BUFx6f) 24.8 fF ... u_release/desc_ready$_SDFF_PN0_/D
                            -193.9   slack (VIOLATED)
   u_release/u_clock/time_valid ... 5 buffers ... u_release/u_clock/bit_index[2]   -121.3   slack (VIOLATED)

Both paths are wire: the descriptor pins sit on the south edge and the
release unit in the spine, about 200 um away, and ``desc_valid`` feeds the
next state of ``desc_ready`` through the port's accept logic, leaving 335 ps
after the 490 ps input budget. ``time_valid`` fans out across the release
unit. The fixes that these paths call for are in the RTL: register the
descriptor port beside its pins so that ``desc_ready`` no longer depends on
``desc_valid`` in the same cycle, and duplicate ``time_valid`` for its
loads. Neither is made yet.

A global route of run 5 overflowed::

   M2   1323288   571064   43.15%   16 /  2 / 146422
   M4   1355282   680851   50.24%   10 /  1 / 115384
   Total 7266922 2628568  36.17%   39 / 26 / 371573

About 40,000 of the 56,000 overflowing gcells lie over the partitions, which
leave the top no horizontal capacity (M2, M4 and M6 blocked) and only M7
vertically; another 10,300 lie in the spine west of the elbow. Blocking the
channels and margins made it worse (overflow 471,902, global-placement WNS
-163.9 ps), so that change was dropped. The top's own logic, about 60,000
cells and 13,000 um2, needs about 55% of a 42 um spine before any bus wiring:
the spine must be taller or the top's logic smaller, a change to the plan and
the outline. The top is not ready for clock tree synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - WNS after global placement
     - 
     - -29.2 ps
   * - WNS after legalization
     - -661 ps
     - -193.9 ps
   * - TNS after legalization
     - -146,450 ps
     - -5,498 ps
   * - global-route overflow
     - not run
     - 371,573

Run 6: an 80 um spine
---------------------

Run 6 placed the RTL of 438a8fe on an outline with the spine raised from 42
to 80 um (590.65 x 459.54 um, the notch from x 354.29 and y 269.73), at a
placement density of 0.55, on the routed partition's views. Nothing else
changed. The functional paths met after legalization, the descriptor port and
``time_valid`` among them, because the release unit no longer had to squeeze
into a full spine::

   u_release/section_count[35]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  849.01  839.14    9.87 (MET)

What missed were the scan outputs of the western partitions, whose pins sat
in the central channel about 500 um away::

   scan_out[22] (output)                 515.50  626.66 -111.16 (VIOLATED)

Global route overflowed by 4,985 instead of 371,573::

   M2             1931713        515267           26.67%             4 /  2 / 3485
   M4             1957091        695920           35.56%             4 /  0 / 1045
   Total         10529054       2479161           23.55%            15 / 10 / 4985

About twenty nets made all of it. Each joined cells in two different
channels, at x 233 to 240 um and x 350 to 358 um, mostly buffers and part of
the symbol clock that the placer had pulled south toward the descriptor and
symbol-time pins, so their wires crossed bank 2 or bank 3, where the top has
no horizontal track. Run 7 therefore blocks the channels and margins beside
the partitions for placement, except the central channel and an 8 um strip
along the south edge, and places each partition's scan pins in the gap west
of its column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (42 um spine)
     - Run 6 (80 um spine)
   * - WNS after global placement
     - -29.2 ps
     - -141.1 ps (scan outputs)
   * - WNS after legalization
     - -193.9 ps
     - -111.2 ps (scan outputs); functional +9.9 ps
   * - global-route overflow
     - 371,573
     - 4,985
   * - WNS after global route, no timing repair
     - -250.2 ps
     - -166.8 ps (scan outputs, then lane registers at -127.6 ps)

Run 7: blocked gaps, scan pins by column, flat synthesis
-------------------------------------------------------

Run 7 placed the same RTL, synthesized flat (53,576 cells without buffers and
ties), with the gaps beside the partitions blocked for global placement and
each partition's scan pins in the gap west of its column (commit 15a1b89,
with the blockages kept off the partitions, because the macro placer counted
the overlap twice and stopped with MPL-0065). Legalization then stopped on
one repeater that ``repair_design`` had put on a wire through a blocked gap::

   [INFO DPL-0035]  wire47230
   [ERROR DPL-0036] Detailed placement failed.

With the gap blockages made soft after global placement, so that such
repeaters can be legalized inside the gaps, the design placed. The scan
outputs now meet, and the worst paths are the walker's head registers::

   u_walker.head_off_next[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  849.32  868.00  -18.68 (VIOLATED)
   worst slack max -18.68

which is within the 45 ps that the placed design may miss. Global routing
of the placed design with the clock still unbuilt stops in FastRoute's
overflow iterations::

   [WARNING GRT-0281] Net clk has a large fanout of 2021 terminals.
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (385, 358) usage=65535 limit=3400

The same happens with 30 iterations. Without the iterations, the first pass
ends at 195,334 overflow, nearly all of it in the gcells just inside the
bottom partitions' north edges, where their 717 pins on M5 sit under the
abstract's obstruction, and the estimated slack is +0.1 ps.

Global routing without the overflow iterations' stop came only once the
clock net was left out: with ``-skip_large_fanout_nets 1000`` the iterations
ran past the point where they had stopped, and were ended at the 22nd of 30
for time, so no final overflow was read from run 7. After the clock tree the
net is buffered and the question no longer arises in this form.

Run 8: the RTL of 056be45
-------------------------

Run 8 is the flow of run 7 with the gap blockages turned soft by the global
placement hook, the scan chains stitched there (seven on ``clk`` of 2,730 to
2,732 flops and one on ``hclk`` of 79), and the RTL that registers the
descriptor port, gives the release logic its own copies of the strobe and the
symbol count, and registers the store's room and link checks a cycle ahead.
It synthesized to 53,648 cells without buffers and ties. After legalization::

   u_release.hold_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  854.13  875.10  -20.96 (VIOLATED)
   desc_ready (output)                   387.20  395.60   -8.40 (VIOLATED)
   worst slack max -20.96
   tns max -29.36

which is within the 45 ps that the placed design may miss. Before
``repair_design`` the freshly stitched scan links were still unbuffered, and
the worst of them read -296 ps.

Run 8: clock tree
-----------------

The tree builder put the eight partitions' ``clk`` pins and the 302 clock
gates on the macro tree and balanced it against the register tree with 195
delay buffers. Setup repair after the tree ended at::

       final |     280 |     562 |      400 |      0 |     6 |    +0.0% |  -70.192 |    -3926.2 |      -90.0 |      2 | u_bank5/scan_in[2]

The scan inputs of the partitions farthest from their pins miss the 40% of
the period that the scan ports are given in the functional mode, as the
scan outputs did in run 6. Hold repair started from 20,316 violating
endpoints and -144.4 ns of total slack, most of them grid-write data
registers and scan links, and reached -2.3 ns after about 12,000 iterations
and 6,400 buffers. From there it kept adding buffers without changing the
total or the worst endpoint::

       17670 |       0 |     910 |            0 |    +0.9% | -51.510 | -2285.049 | u_regs.u_request_sync.meta$_DFF_P_/SI

That scan link, from ``u_release.hold[1]`` into the first stage of a
synchronizer, is the worst hold path throughout, and its cause is not yet
found. A second attempt with ``-max_iterations 12000`` ran past 15,000
iterations and 10,800 buffers, so both were stopped. Run 8 is now repeated
from the clock tree with hold repair bounded by ``-max_buffer_percent 10`` and no
repair after global routing, so that the first pass reaches routing with its
misses measured.

The repeat, with the post-tree script of the commit that carries this
record (which catches RSZ-0060 so that the step ends), stopped hold repair at
its bound of 8% of the instances::

   [INFO RSZ-0032] Inserted 6950 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   post_cts: hold repair ended: RSZ-0060
   worst slack max -70.19
   worst slack min -51.58
   tns max -315.34

The clock tree itself is the cause to chase next. ``report_clock_skew``
reads 405 ps of setup skew::

    790.67 source latency u_grid_write.wr_row[8]$_DFF_P_/CLK ^
   -392.84 target latency u_bank2/clk ^

so the top's registers are clocked far later than the partitions'
``clk`` pins, against the plan's balance of the top's registers with each
partition's pin plus the insertion delay of its view (about 240 ps). The
macro tree carries the partitions and the 302 clock gates together, and the
195 delay buffers that balanced it against the register tree are the likely
cause; that and the hold misses it leaves (20,316 endpoints before repair)
are the next run's work.
