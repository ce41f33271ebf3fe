Run 24: the top laid out on the release unit's mends of issue 28
================================================================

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
both in this path. How much each takes was not separated. The stage then destroyed every
wire and started the whole route, which needs about 1 h 40 min, longer than
was left before this session's landing, so it wrote no database;
``5_2_route.odb`` is kept, and the stage can start from it.

Open
----

- The ECO stage on this route, then the fill and final stages, the whole
  sign-off of both levels, ``make measure``, the scan shift simulation and
  the four-state reset simulation on its final database.
- The router's spot at (370, 208) um and the 9 markers at the ``tx0``
  pins, if the ECO stage's route leaves them.
- The static drop of the three-cut grid, measured by sign-off's ``ir``.
- The wider balance after the tree (808.8 to 919.6 ps against run 23's
  838.3 to 875.3 ps), which the clocks check and the skew across both
  levels will show.
