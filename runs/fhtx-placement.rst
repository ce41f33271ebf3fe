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
