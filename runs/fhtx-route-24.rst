Run 24: the top laid out on the release unit's restart mends of d4bef7a and 8287eeb
===================================================================================

The top was laid out again from synthesis with ``make fhtx
FHTX_VIEW_TARGET=`` on the RTL of 8287eeb (the release unit's restart mends
of d4bef7a and 8287eeb on top of df9bf03's) and the supply grid of ef7c469,
eight threads to the global route and twelve for the detailed route. The
partition's build and views are those of run 23, whose RTL and flow files
are unchanged. A first start of this run on d4bef7a's RTL was stopped in
its tree stage when the bench showed that RTL still revived late U-plane
releases at a restart (``runs/bench-mutants.rst``). Timing is at SS unless a
line says otherwise.

Supply grid
-----------

The M2 to M7 connection now takes three cuts a stack (``-max_columns 3``)
in place of seven, so that a stack's M3 to M6 landings span about 0.2 um
under each 0.544 um M7 strap instead of its whole width. The floorplan's
grid, read back from ``2_floorplan.odb``::

   VIA23_1_3_78_78   40,270
   VIA34_1_3_78_78   40,270
   VIA45_1_3_78_78   40,270
   via6_7_544_36_1_3_78_78  40,270

The static drop of this grid has not been measured yet; run 23's grid read
1.47% (VDD) and 1.27% (VSS) against 2%.

Synthesis, tree and global route
--------------------------------

Each of the section store's 64 entries now counts the strobes since its
section's symbol ended, restores the symbol at a restart and keeps a late
mark, so the top grew by about 11,000 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23 (df9bf03)
     - Run 24 (8287eeb)
   * - Top cells, synthesized
     - 68,956
     - 79,928
   * - Setup after the tree
     - -35.73 ps (TNS -264.7 ps)
     - -37.63 ps (TNS -67.2 ps)
   * - Hold after the tree
     - +4.53 ps
     - -6.74 ps
   * - Hold delay cells at the tree
     - 4,061
     - 4,239
   * - Clock groups, mean arrival after the tree
     - 2,581, 838.3 to 875.3 ps
     - 2,935, 808.8 to 919.6 ps
   * - Global route: setup, hold
     - -21.76 ps (TNS -573.4 ps), +3.81 ps
     - -18.03 ps (TNS -693.9 ps), -8.41 ps
   * - Global route overflow
     - 0
     - 0

Before the post-tree repair the worst endpoints were clock gate enables in
the framers and lane buffers (``u_framer1.u_out_gate``, -314.8 ps, 2,479
failing endpoints), then the write broadcast to ``u_bank4``. The balance
after the tree is wider than run 23's. A scratch timing session on
``4_cts.odb`` with placement parasitics (not committed) lists two groups of
one register each, ``u_walker.rd_valid[1]`` at 809.6 ps and
``u_grid_write.wr_valid[0]`` at 860.0 ps, and the other 2,933 from 883.2 to
929.0 ps, the latest being groups whose balance buffers overshot the
892.5 ps target by up to 37 ps. Neither cause has been traced further. The
global route's hold rounds stopped at 29 endpoints under 8 ps (worst -8.4
ps), left to the ECO stage.

Detailed route
--------------

``make fhtx`` went on from the global route to the detailed route (index 9
at twelve threads): 1 h 36 min, peak 27.8 GB, ending with 88 violations.
Violations after each iteration::

   run 23: 57,775  15,262  13,911  2,092  718  400  260  204  152  135
   run 24: 47,978  14,725  12,688  1,363  547  272  163  133  123   88

The supply's via stacks no longer dominate: 13 of the report's markers
have VDD or VSS as a source, against 114 in run 23. Most of what is left
lies in one spot of about 5 x 6 um in the spine, at (368.1 to 372.7, 205.2
to 210.9) um, where 69 markers sit on M2 to M4 (33 end-of-line keep-outs,
18 shorts, 9 end-of-line spacings, 4 cut spacings and 5 rechecks) among
the section store's entries and the gather's ``lane_merge`` nets, some of
them against the remaining supply stacks on M3. Another 9 lie at (411.5 to
411.9, 269.7 to 270.1) um, ``tx0_tdata`` wires against an obstruction's
edge. The report was read, the spot's placement density has not been
measured yet.

The flow's make then started the ECO stage (``eco.tcl`` of acf23da, with the
delay cells barred again after the hold repair) on this route. Its figures
up to the whole route, each repair judged on the extraction of the detailed
route for the nets it kept and on wire-load estimates for the nets it
changed::

   extraction:      setup -90.97 ps (TNS -24,159.6 ps, 1,124 endpoints),
                    hold -22.63 ps, 158 slew and 1 capacitance violations
   repair_design:   146 buffers on 149 nets, 15 cells resized
   setup repair:    1,562 cells resized (1,375 to a faster threshold),
                    2 cloned, -18.42 ps, 157 endpoints
   hold repair:     321 HB4xp67 delay cells, +3.78 ps (not all within the
                    6 ps margin)
   second pass:     39 nets for slew, setup -11.67 ps on 3 endpoints
                    (u_release.u_strobe_time_gate's enable the worst)
   legalization:    1,922 cells new or changed, at most 35.7 um moved

The setup repair printed 64 warnings that it could not buffer a driver
(RSZ-0075), on 32 distinct drivers, 22 of them delay cells of the tree
stage's hold repair. The extraction's setup is far worse than run 23's
(-55.7 ps, TNS -7,337.7 ps). A scratch timing session on ``5_2_route.odb``
with the stage's SPEF (not committed) finds the 30 worst endpoints all in
the release unit (``ur_section``, ``cr_section``, ``hold``, the queue heads
and ``cplane_tag``). The worst runs 864 ps of data through the store's read
multiplexer, with a BUFx2 driving 36.8 fF at a slew of 238 ps, and its
capture clock arrives 103.2 ps before its launch clock after the derates::

   launch  u_release.u_store.selected[56]     876.2 ps
   capture u_release.ur_section[167]          773.0 ps, credit 17.5 ps
   slack                                      -91.0 ps

The store's larger multiplexer and the wider balance after the tree are
both in this path. How much each takes was not separated.

ECO stage and final stages
--------------------------

In the session of the detailed route the stage was still in its whole route
at the landing and wrote no database. It was started again alone in the
next session from the kept ``5_2_route.odb``, by the flow's own steps (``do-5_3_fillcell``, then
``do-5_route``, ``do-finish`` and ``do-gds``, so that make's dates did not
send it back to synthesis), at twelve threads, with ``eco.tcl`` of acf23da.
Its repairs repeated the figures above exactly. It then destroyed 107,848
wires and routed the whole block again: 2 h 13 min for the stage, peak
32.1 GB. Violations after each iteration of its route::

   59,973  15,545  12,357  1,144  296  116  65  62  6  1

The one left is a short between VDD and ``net65494`` on M3 at (371.1,
209.8) um, in the spot where the detailed route had left 69. The 9 markers
at the ``tx0`` pins are gone. On the stage's extraction of its own route::

   setup  -467.16 ps (TNS -12,723.4 ps)
   hold     -4.32 ps

The fill, final report and GDS merge took about 10 minutes more, so run 24
has a final database on 8287eeb's RTL.

A scratch timing session on ``6_final.odb`` with the stage's SPEF (not
committed) shows the cause of the setup miss. The worst path, from
``u_framer0.u_packer.width[0]`` to ``u_framer0.tdata[250]``, passes
``wire79892``, an HB1xp67 that drives 55.9 fF at a slew of 938 ps and takes
285 ps, and the NOR2 behind it takes another 326 ps. That cell was inserted
as a repeater by the stage's first ``repair_design``. The final netlist
holds 107 HB1xp67 repeaters named ``wire*`` (75 LVT, 32 SLVT), numbered
79891 to 80036, the same range as that repair's 146 buffers, and 2 more named
``load_slew*``; the 30 worst of them sit on paths from -467 to -62 ps.

The flow's fill step, whose pre-hook runs the stage, sets no dont-use list:
ORFS sets ``DONT_USE_CELLS`` in its placement, resize, tree and global route
steps only. So none of the platform's barred cells, the delay cells among
them, was barred during the stage's first repairs, and on wire-load
estimates for the new nets (EST-0027) the weakest buffer looked enough.
Run 21's HB1xp67 on a 33 fF wire and run 23's two on ``desc_data[14]`` fit
the same cause; the stage's later ``set_dont_use`` of the delay cells
(acf23da) came after the first repair and did not reach it. fe9d7e9 sets
the flow's whole list at the start of the stage. Run 24b, below, is the
stage with that change.

Sign-off on the final database
------------------------------

``make fhtx-bumps`` on the final database wrote the committed bump array
unchanged. ``signoff run signoff/fhtx.toml -j 10 --record`` then ran every
check on it, with the partition's whole run (SIGNOFF PASS, c606aad) under
``build/signoff``, started at fe9d7e9's flow, whose only change is to the
ECO stage, which this database had already passed::

   PASS  lock, size, bench, design, structure, equiv, coverage,
         placement, gatesim (24 of 24), mutants, crossings, grid, rtl,
         macros, power, parasitics, corners, exceptions, constrained,
         sdc, goals (4 of 4)
   N/A   rebuilt, frozen, antenna, faults, record (59 figures written to
         runs/signoff.csv)
   OPEN  lvs          6 of 7: 1 short, VDD to net65494
   OPEN  drc          3 of 4: M3.S.6, 1 marker at (239.39, 269.67) um,
                      beyond the stock blocks' rules; 489,438 markers in 20
                      rules that stock blocks break too; 690 of 3,450
                      windows
   OPEN  electrical   1 of 13: 190 pins over the 320 ps slew limit at SS (94
                      at TT, 36 at FF), worst _105599_/A1 1.16 ns; 33 pins
                      over their capacitance limit, worst wire79892/Y
                      56.0 fF against 23.0
   OPEN  slack        29 of 39: setup -467.2 ps at SS (292 of 46,353
                      endpoints, 12.03 ns in all), -197.2 ps at TT, -54.8 ps
                      at FF; output tx0_tdata[207] -201 ps at SS; hold
                      -2.1 ps at SS, -3.4 ps at TT, -4.3 ps at FF (4
                      endpoints, u_framer1.skid_data[147] to a lane buffer's
                      scan input)
   FAIL  ir           1 of 2: VDD 1.79% passes; VSS 2.08% (14.6 mV at
                      u_bank1, 177.5, 96.7 um) against 2%, with no pending
                      row
   OPEN  clocks       13 of 16: port register skew 111.9 ps at SS against
                      45.2 (732 of 1,521 over, mean 823.7 ps, earliest
                      u_grid_write.wr_valid[0] at 711.8 ps), 74.6 ps at TT,
                      53.7 ps at FF
   OPEN  routing      4 of 7: the VDD short on M3 at (371.1, 209.8) um and
                      one corner spacing on M3 between _004421_ and
                      net51837 at (239.4, 269.7) um, the drc marker's place
   FAIL  levels       1 of 2: the partition's run is judged and passes; the
                      failing item is the pending row fhtx:levels, under
                      which nothing fails any more
   SIGNOFF FAIL fhtx (not signed off): 21 passed; failed: ir, levels;
   open: routing, drc, lvs, slack, clocks, electrical

The whole run took 3 h 2 min at ten jobs. After it the pending row
fhtx:levels was removed and a row fhtx:ir added; the run has not been
repeated with them.

Run 23's seven-cut stacks read VSS 1.27%; with three cuts a stack VSS reads
2.08% (14.6 mV at ``u_bank1``, 177.5, 96.7 um) and VDD 1.79%, so the
three-cut stacks that cleared the router's violations at the M7 landings
cost the drop on VSS its margin. Hold is nearly met: 4 endpoints at FF, all
scan inputs of a lane buffer behind ``u_framer1.skid_data[147]``. Setup,
slew and capacitance are the HB1xp67 repeaters': the capacitance misses are
those cells' outputs (``wire79892/Y`` 56.0 fF against 23.0), and the worst
slew pins sit behind them. The drc marker, M3.S.6 at (239.39, 269.67) um, is
not at the router's short.

make measure, scan shift and reset simulation
---------------------------------------------

``make -k measure`` on the final netlists and ``6_final.spef``::

   PASS slvt fhtx: 9.22% SLVT of 106,899 standard cells
   PASS slvt grid_bank: 19.47% of 15,883
   PASS utilization fhtx: core 0.5259, free core 0.1641
   PASS utilization grid_bank: core 0.5650, free core 0.2372
   FAIL clocks clk: skew 189.7 ps among 41,776 registers of every level
        (at most 45 ps), insertion 933.5 ps
   FAIL clocks hclk: skew 87.6 ps among 82 registers, insertion 220.2 ps
   PASS clocks grid_bank clk: 30.6 ps among 2,599 registers
   FAIL flat timing setup SS: WNS -467.2 ps, TNS -13,617.0 ps
   FAIL flat timing hold SS: WNS -16.9 ps, TNS -34.4 ps
   FAIL flat timing setup FF: WNS -54.8 ps
   FAIL flat timing hold FF: WNS -4.3 ps, TNS -10.4 ps

The top's registers arrive from 743.8 to 933.5 ps, and the partitions'
registers from 784.2 (``u_bank0``) to 911.3 ps (``u_bank3``), so the
partitions' pins alone differ by about 97 ps. The balance was made on
placement estimates before the route and the whole block was routed twice
since; run 23's final database, without the ECO stage, read 109.6 ps. The
per-bank table (``fhtx_handoff.rst``, regenerated) has every request path
positive (447.5 to 532.5 ps) and six returns negative, worst ``u_bank5``
(-152.0 ps) and ``u_bank0`` (-125.8 ps); run 23's read -48.3 and -28.3 ps
there. How much of that the HB1xp67 repeaters take has not been separated.

The scan shift (the command of ``make fhtx-scan``) passed all 40 chains of
the final netlists: chains 32 to 38 of the top hold 2,997 or 2,998 flops,
chain 39 (``hclk``) 80. The four-state reset simulation
(``scripts/reset_x.sh``) passed.

Run 24b: the ECO stage with the dont-use list
---------------------------------------------

fe9d7e9's ECO stage was started on a copy of run 24's build up to
``5_2_route.odb`` (under ``/var/cache``, outside the build folder), beside
the sign-off. A memory watch stopped it twice in its route, when the two
together left 2 GB free and then none; the sign-off went on. The second
start's repairs, which with the dont-use list set differ from run 24's::

   repair_design:   160 buffers on 155 nets, 3 cells resized
   setup repair:    1,671 cells resized, 2 buffers, 3 cloned, -21.10 ps
                    on 38 endpoints (run 24: -18.42 ps on 157)
   hold repair:     318 delay cells, +3.78 ps
   second pass:     51 nets for slew, 51 cells resized, setup -11.67 ps
                    on 4 endpoints
   legalization:    2,040 cells new or changed

A third start, at twelve threads, began before the sign-off ended and ran
alone from then on (2 h 3 min for the stage, peak 35.0 GB). Violations after
each iteration of its whole route::

   60,416  15,918  12,765  1,230  434  119  64  53  45  4

The four left are shorts on M3 between a supply and a signal net at x 370.3
to 371.1 um (y 202.2 to 242.2 um), beside the supply stacks in the same
spot as run 24's one. On the stage's extraction of its route::

   setup  -239.70 ps (TNS -9,886.9 ps)
   hold     -7.89 ps

The fill, final and GDS steps ran; the final database lies in the copy, and
no sign-off has run on it. A scratch timing session on it with the stage's
SPEF (not committed) gives the worst path, to ``u_framer0.tdata[251]``,
through the same wire: the repeater is now a BUFx2 (``wire79894``) that
drives 53.7 fF at a slew of 289 ps, and the NOR2 behind it takes 315 ps.
So the dont-use list removes the delay cell but not the cause of the miss:
the stage's repairs judge the nets they create on wire-load estimates with
no wire (EST-0027), so the weakest allowed buffer looks enough for a wire of
about 200 um, and the whole route that follows is never repaired on its own
extraction. Giving the new nets placement estimates during the repairs, or
a repair round on the route's extraction with only the changed nets routed
again, are the candidates; neither has been tried.

Run 24c: the ECO stage on the detailed route's extraction
---------------------------------------------------------

The stage of 54e80f9 and 2c18ac3 ran in ``build/fhtx`` on run 24's kept
``5_2_route.odb`` (RTL of 8287eeb), again by the flow's own steps at twelve
threads; run 24's final database was moved aside. Five earlier starts
ended within 20 minutes. Two were stopped by hand, to add the tree's
balance and a longer route. Two stopped on GRT-0703 at the first setup
repair, because with placement estimates on, the repairs cannot run inside
an incremental global route (a scratch session without the balance stopped
the same way). One stopped at the new global route, which lacked
``GLOBAL_ROUTE_ARGS`` since the fill step does not export it. The stage as
run:

- placement estimates for the nets that the repairs create or change, and
  the detailed route's extraction read over them for every other net;
- the tree balanced again on that extraction, each subtree's latest sink
  delayed to within half a 30 ps step of the 99th percentile of the
  groups' mean arrivals;
- setup repaired 10 ps over, and hold once more after the second setup
  pass;
- every wire destroyed ahead of the repairs, then a new global route with
  the global route step's settings and a whole detailed route of up to 20
  iterations;
- a last round of threshold swaps on the whole route's own extraction, in
  a session of its own without estimates, taken into the stage's session by
  ``swapMaster``.

Its figures::

   extraction of run 24's route:   setup -90.97 ps (TNS -24,160), hold -22.63 ps
   tree balance:                   groups 746.6 to 938.1 ps (median 882.7),
                                   574 buffers towards 923.3 ps
   repair_design:                  160 buffers on 155 nets, 3 cells resized
   setup repair (10 ps over):      1,448 endpoints, -124.8 to -42.6 ps; 1,423
                                   cells resized (1,121 to SLVT), 205 buffers
   hold repair:                    1,391 endpoints, -45.6 to -3.5 ps
   second pass:                    7 buffers for slew; setup -42.6 to -20.3 ps
   hold once more:                 145 endpoints, -17.0 to -3.5 ps
   legalization:                   3,963 cells new or changed
   global route:                   14 min, no overflow, 2,119,758 um

The repairs began at -124.8 ps rather than -91.0 because the balance
delays the early groups, among them most launches into the partitions'
write inputs (``u_bank4/wr_data``). The whole route's violations after each
iteration::

   61,491  16,054  12,819  1,109  371  101  70  49  47  47  35  21  23  0

So the route ended clean at iteration 13, the first time a top route has
ended without violations. On the stage's extraction of its route, before and
after the threshold round::

   setup  -142.48 ps (TNS -32,237 ps)   ->  -67.63 ps (TNS -13,593 ps), 847 swaps
   hold    -13.61 ps                    ->  -13.61 ps

The stage took 2 h 9 min with a peak of 33.2 GB; the fill, final and GDS
steps followed. The final netlist holds 5,607 delay cells (5.2% of 108,463
standard cells), 1,010 of them from the stage's hold repairs, and none as a
wire repeater. A scratch timing session on ``6_final.odb`` with the stage's
SPEF (not committed) gives the worst setup endpoints in ``u_gather``'s lane
registers, from -67.6 ps down, and in ``u_grid_write``'s entries (-58.7
ps). The worst path leaves ``u_bank4`` at its return pins 325 ps after its
clock pin and passes five buffers of a select net with fanouts of 36 to 89
before the lane's AND-OR::

   u_bank4/rt_lane                    325.2  1008.4
   place62757/Y   BUFx5   43 loads     51.2  1130.3
   load_slew79517/Y BUFx8 89 loads     99.2  1360.0
   wire79512/Y    BUFx8   86 loads     98.6  1563.8
   _101827_/Y     AO32x1              156.3  1720.1
   capture clock 813.0 ps, launch clock at the partition's pin 683.2 ps
   slack -67.6 ps

The worst hold endpoints are scan inputs (``u_lane_buffer1``'s store,
-13.6 ps, and section store entries), timed with ``scan_en`` free.

The balance took the groups' mean arrivals from 746.6 to 938.1 ps to 825.2
to 946.3 ps (1st percentile 897.3 ps, median 918.8 ps). Every group but one
is now within 49 ps; the one left early is ``u_bank0``'s clock pin (825.2
ps, before it 770.6 ps), whose driver also feeds later sinks, so the
subtree step could not delay it further and the stage has no step for a
single sink.

Sign-off on run 24c's final database
------------------------------------

``make fhtx-bumps`` wrote the committed bump array unchanged, and
``signoff run signoff/fhtx.toml -j 10 --record`` ran every check on the
final database, with the partition's whole run (SIGNOFF PASS) under
``build/signoff``, with 2c18ac3's pending rows (2 h 28 min)::

   PASS  lock, size, design, bench (16 of 16), structure, equiv, coverage,
         crossings, gatesim (24 of 24), rtl, grid, mutants, macros,
         placement, parasitics, corners, power, constrained, exceptions,
         sdc, levels, goals (4 of 4)
   N/A   frozen, antenna, rebuilt, faults, record (59 figures written to
         runs/signoff.csv)
   FAIL  routing      6 of 7: no violation; the failing item is the pending
                      row fhtx:routing, under which nothing fails
   FAIL  lvs          7 of 8: every comparison passes; the failing item is
                      the pending row fhtx:lvs
   FAIL  drc          3 of 4: no rule beyond the stock blocks'; the failing
                      item is the pending row fhtx:drc
   FAIL  clocks       16 of 17: port register skew 26.8 ps at SS (mean
                      864.5 ps), 16.8 ps at TT, 23.0 ps at FF, against
                      45.2, none of 1,521 over; clock slew 49.8 ps against
                      60; the failing item is the pending row fhtx:clocks
   OPEN  electrical   7 of 13: 12 pins over the 320 ps slew limit at SS (9
                      at TT, 25 at FF), worst place62551/A 372.2 ps, behind
                      a BUFx5 with 27 loads; capacitance passes
   OPEN  slack        31 of 39: setup -67.6 ps at SS (735 of 46,353
                      endpoints, 13.55 ns in all), +67.1 ps at TT, +105.3
                      ps at FF; gw_ready -8.9 ps and desc_ready -2.8 ps at
                      SS from the core reset's synchronizer; hold -5.6 ps
                      at SS, -8.4 ps at TT, -13.6 ps at FF (29 endpoints,
                      scan inputs)
   OPEN  ir           1 of 2: VSS 2.08% (14.6 mV at u_bank1, 177.5, 96.7
                      um) against 2%, as on run 24; VDD passes
   SIGNOFF FAIL fhtx (not signed off): 22 passed; failed: routing, drc,
   lvs, clocks; open: ir, slack, electrical

The rows fhtx:routing, fhtx:lvs, fhtx:drc and fhtx:clocks were removed after
this run, which has not been repeated without them; with them gone, only
ir, slack and electrical are open. So the whole route without violations
clears routing, lvs and drc, and the balance on the extraction brings the
port registers within the clocks check's limit at every corner.

``make -k measure`` on run 24c's final netlists and ``6_final.spef``::

   PASS slvt fhtx: 10.10% SLVT of 108,463 standard cells
   PASS utilization fhtx: core 0.5265, free core 0.1658
   FAIL clocks clk: skew 118.9 ps among 41,776 registers of every level
        (at most 45 ps), insertion 957.5 ps
   FAIL clocks hclk: skew 87.4 ps among 82 registers, insertion 224.8 ps
   FAIL flat timing setup SS: WNS -76.0 ps, TNS -14,656.9 ps
   FAIL flat timing hold SS: WNS -5.6 ps
   PASS flat timing setup FF: WNS +104.6 ps
   FAIL flat timing hold FF: WNS -13.6 ps, TNS -115.0 ps

The partition's own figures are unchanged (19.47% SLVT, skew 30.6 ps, flat
setup +28.9 ps and hold +10.5 ps at FF). The top's registers now arrive
from 891.5 to 946.3 ps (run 24: 743.8 to 933.5 ps), and the partitions'
from 838.6 (``u_bank0``) to 957.5 ps (``u_bank2``), each spread by 30.6 ps
inside; without ``u_bank0`` every register lies within 66 ps. Since the
partition's own spread is 30.6 ps, the limit of 45 ps across both levels
leaves 14.4 ps for every other source. The per-bank table
(``fhtx_handoff.rst``, regenerated) has every request path positive (422.8
to 553.8 ps) and two returns negative, ``u_bank4`` (-76.0 ps) and
``u_bank5`` (-40.7 ps); run 24 had six, worst -152.0 ps.

The scan shift passed all 40 chains of the final netlists, and the
four-state reset simulation passed. The top's hand-off views were written
from the final database by the commands of ``make fhtx-views`` without its
prerequisite (which would rebuild the top from the tree, whose scripts
54e80f9 changed): Liberty at SS, TT and FF in a session each, the abstract
LEF cut to the L, the SDC of both modes, netlist, SPEF and GDS, under
``build/fhtx/views``.

Open
----

- Setup after the whole route: -67.6 ps on run 24c's extraction, in the
  gather's lane registers behind the partitions' return pins and a select
  net of high fanout, and the write entries (flat: -76.0 ps). The repairs
  before the route reached -20.3 ps on estimates, so the route costs about
  120 ps there, and only threshold swaps are made on its own extraction.
- Hold at FF: -13.6 ps on scan inputs (flat), timed with ``scan_en`` free.
- Skew across both levels (118.9 ps): ``u_bank0``'s pin, which shares its
  driver with later sinks, is 94 ps early, and the balance's 30 ps step is
  coarse against the 14 ps that the partition's own spread leaves.
- The static drop on VSS with three-cut stacks (run 24: 2.08%).
- The global route step's dont-use list and the tree step's change of
  54e80f9 take effect only in the next run from the tree; untried.
