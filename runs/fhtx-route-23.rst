Run 23: the top laid out again after the mends of df9bf03
==========================================================

The machine was replaced again and no build folder survived. The partition
was rebuilt from the committed files (its RTL is unchanged by df9bf03), and
the top was laid out again from synthesis with ``make fhtx`` on the RTL of
df9bf03 (eight threads to the global route, twelve for the detailed route).
The supply grid and every flow script are those of run 22. Timing is at SS
unless a line says otherwise.

Synthesis
---------

The mends add about 1,750 flip-flops to the release unit and the section
store, which now carry each section's symbol, a past flag and the 17 bits of
time fields captured at the end of its symbol, and a window check to the grid
write port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (fb3f9a5)
     - Run 23 (df9bf03)
   * - Top cells, synthesized
     - 60,348
     - 68,956
   * - Setup after the tree
     - -2.06 ps (TNS -27.9 ps)
     - -35.73 ps (TNS -264.7 ps)
   * - Hold after the tree
     - -1.23 ps
     - +4.53 ps
   * - Hold delay cells at the tree
     - 4,554
     - 4,061
   * - Clock groups, mean arrival after the tree
     - 2,388, 882.8 to 925.5 ps
     - 2,581, 838.3 to 875.3 ps
   * - Global route: setup, hold
     - -15.81 ps (TNS -173.6 ps), +4.20 ps
     - -21.76 ps (TNS -573.4 ps), +3.81 ps
   * - Global route overflow
     - 0
     - 0

Before the post-tree repair the worst paths were the write data broadcast
to ``u_bank4`` (``wr_data[222]``, -259.9 ps) and the new release logic
(``u_release.ur_section[185]``, the store entries' clock gates), with 1,672
failing endpoints; the repair brought them to -35.7 ps. The global route's
repair ended at ``u_release.hold[44]`` (-12.5 ps before its hold rounds).

Detailed route
--------------

The build folder survived into the next session, so ``make fhtx`` started
the detailed route again from the global route (index 9 at twelve threads,
as in run 22). It repeated the earlier attempt's first iterations to the
figure and took 2 h 01 min, peak 25.9 GB::

   violations after each iteration, index 0 to 9:
   57,775  15,262  13,911  2,092  718  400  260  204  152  135
   run 22: 49,229  13,276  11,671  1,464  503  293  182  154  116  96
   left: 99 shorts, 22 metal spacing, 7 recheck, 6 end-of-line keep-out,
         1 end-of-line spacing; on M3 118, M2 16, M1 1;
         114 with VDD or VSS as one of the two sources

All lie in the spine (x 35.7 to 651.3 um, y 190.6 to 319.7 um), as in run
22: the grid is unchanged, and the supply's seven-cut via stacks under the
M7 landings still take the M3 tracks beneath every strap.

ECO stage: stopped by the kernel
--------------------------------

The ECO stage's extraction of the detailed route, read back for each
corner, gave::

   worst slack max -55.70
   worst slack min -39.41
   tns max        -7337.69

(run 22: -58.53, -37.15, -2755.21). Its whole-design route was then killed
by the kernel (signal 9) 30 minutes into the stage, at 60% of iteration 0
with 27.1 GB, because the final stage and a sign-off run on a copy of the
detailed route (below) were started beside it and the machine's 47 GB ran
out. The stage wrote no database; ``make fhtx`` runs it again from
``5_2_route.odb``. At the pace of the detailed route, the stage needs about
2 h 30 min, so it could not have been run again and signed off before the
landing. The whole-design route of the ECO stage is therefore still untried
on the top.

Final database without the ECO stage
------------------------------------

So that the mended RTL has sign-off figures at this landing, the fill and
final stages were run on a copy of the detailed route outside the build
folder, with ``PRE_FILLCELL_TCL`` emptied on make's command line (three
threads, 8 min with the GDS merge), as for run 22. This database is not
what the committed flow builds, since the ECO stage's repairs and route are
missing. Its figures stand here, in ``signoff/pending`` and, marked so, in
the README's table, because the only final databases of the committed flow
(run 21) are of the RTL before df9bf03.

It holds 93,079 standard cells without taps, fill and partitions, 4,282 of
them hold delay cells (4.6%).

Sign-off
--------

``signoff run`` on a copy of ``signoff/fhtx.toml`` whose files name the
copy (three jobs), with ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` left to the run at 3615136 and ``drc`` and
``gatesim`` left out for time::

   PASS  size, structure, equiv, rtl, crossings, placement, grid, power,
         macros, parasitics, corners, sdc, constrained, exceptions
   N/A   antenna      the kit has no antenna rules
   OPEN  lvs          6 of 7: 2 shorts, VDD to VSS through _004088_ and
                      _007069_, and _039729_ to net57743, at the router's
                      violations on M3
   FAIL  ir           2 of 3: VDD 1.47% (10.3 mV) and VSS 1.27% (8.9 mV)
                      pass against 2%; the failing item is the pending row
                      fhtx:ir, under which nothing fails any more
   OPEN  electrical   7 of 13: 128 pins over the 320 ps slew limit at SS
                      (108 at TT, 118 at FF), worst _101232_/A1 489 ps
   OPEN  slack        32 of 39: setup -55.7 ps at SS (392 of 46,071
                      endpoints, 7.39 ns in all), from
                      u_release.u_store.selected[13] to
                      u_release.g_queue[4].head_word[5]; hold -0.2 ps at SS,
                      -8.1 ps at TT and -15.4 ps at FF (83 endpoints), all
                      on scan inputs between section store entries
   OPEN  clocks       15 of 16: port register skew 51.5 ps at SS against
                      45.2 (186 of 1,523 port registers over, mean 778 ps,
                      earliest u_grid_write.g_entry[1].data[238] at 726.5 ps)

The crossings check passes with the static entry narrowed to
``rt_data[7:4]`` in df9bf03. The slew misses and the hold misses are what
the ECO stage repairs on the routed extraction; they are figures of a
database without it.

The last checks reported 3 h 0 min into the run::

   OPEN  routing      4 of 11: the checker's markers, 94 shorts and 21
                      spacing on M3 (VDD or VSS against signal nets), 5
                      shorts and 8 others on M2 around (133.1, 202.1) um;
                      the trace finds 85 shorts
   OPEN  levels       0 of 1: no run of the partition's own under
                      build/signoff has judged its GDS, since the partition's
                      run of this session wrote to another folder
   ERROR goals        1 of 4: the bench's figures are missing, because the
                      bench was left out of this run

Levels and goals thus fail for the way this run was split, not for the
layout; a whole ``make signoff`` runs both levels into build/signoff with the
bench. The pending row fhtx:ir is removed.

The worst setup path, read again in a scratch STA session on the same
database and SPEF (not committed), runs 807 ps of data through the store's
read multiplexer. Its clocks part at ``clkbuf_0_clk``, 154 ps from the
port, so the reconvergence credit is only 17.4 ps::

   launch  u_release.u_store.selected[13]        late 829.5 ps
   capture u_release.g_queue[4].head_word[5]     late 800.1 ps, early 706.4 ps
           (behind the clock gate u_head_gate)

Without derates the capture clock comes about 28 ps before the launch clock;
the 5% derates on the two separate branches take about 60 ps more after the
credit. Against the estimate that the balance used, every register clock pin
arrives 30.4 ps earlier on the extraction on average (deviation 16.4 ps, from
-78.5 to +2.6 ps, over 21,798 pins), the same scatter as in run 22. A balance
on the extraction would remove the 28 ps, but not the derates' share, which
comes from the tree parting at its root for registers that talk to each
other.

make measure and scan shift
---------------------------

``make -k measure`` and the command of ``make fhtx-scan``, both pointed at the
copy::

   PASS slvt fhtx: 7.78% SLVT of 93,079 standard cells
   PASS slvt grid_bank: 19.47% of 15,883
   PASS utilization fhtx: core 0.5212, free core 0.1499
   PASS utilization grid_bank: core 0.5650, free core 0.2372
   FAIL clocks clk: skew 109.6 ps among 41,693 registers of every level
        (at most 45 ps), insertion 882.0 ps
   FAIL clocks hclk: skew 92.0 ps among 82 registers, insertion 224.9 ps
   FAIL flat timing setup SS: WNS -55.7 ps, TNS -8,133.9 ps
   FAIL flat timing hold SS: WNS -4.2 ps, TNS -4.3 ps
   PASS flat timing setup FF: WNS 93.0 ps
   FAIL flat timing hold FF: WNS -15.4 ps, TNS -413.3 ps
   grid_bank alone: setup +28.9 / +142.1 ps, hold +18.1 / +10.5 ps (SS / FF)
   scan shift: 40 passed, 0 failed

The per-bank table gives every request path positive (362.1 to 514.4 ps)
and the returns::

   bank     0      1      2     3     4      5     6     7
   return  -48.3  72.1  152.1  85.7  45.2  -28.3  11.4  80.5   ps at SS
   run 22  -2.4   57.9  204.4 184.6  63.6   5.4  42.7 139.5

The four-state reset simulation (``scripts/reset_x.sh``) simulates the RTL,
not the netlist; it passed again in this session on the RTL of df9bf03,
which later commits leave unchanged.

Supply via stacks
-----------------

The router violations are those of run 22, since the grid is unchanged: a
scratch trial of fewer cuts a stack (``-max_columns 2`` on the M2 to M7
connection), measured with the static drop analysis on a scratch placement
of fb3f9a5's RTL, was not conclusive, because ripping up and rebuilding the
grid in one session also removed its M9 pins and changed the sources (the
unchanged grid read 3.04% that way against 1.32% as built). With sign-off's
drop now at 1.47% (VDD) and 1.27% (VSS), a grid change that frees the M3
tracks under the landings has room of about half a point on either net.
What moved VSS from run 22's 2.08% was not traced.

Next
----

- Run the ECO stage (``make fhtx`` starts it from ``5_2_route.odb``) on its
  own, with nothing else on the machine: it needs about 27 GB.
- Free the M3 tracks under the M7 landings in the spine, with fewer cuts a
  stack, and measure the drop with sign-off's ``ir``.
- Keep registers that talk to each other on one branch of the tree, or
  lengthen the common trunk, since the derates on separate branches cost
  about 60 ps on the worst path.

ECO stage trial
---------------

In the next session the committed ECO stage ran alone on run 23's routed
database, in a folder of its own (``do-5_3_fillcell`` of the flow's make at
twelve threads, ``eco.tcl`` as last changed in aebc5a2): 1 h 58 min, peak 29.4 GB.
Its repairs, on the extraction before them::

   before:       setup -55.70 ps (TNS -7,337.7 ps), hold -39.41 ps
   repair_design: 74 buffers on 70 nets for slew
   setup repair: 283 cells resized (243 of them to a faster threshold),
                 18 pin swaps, -6.44 ps on its own estimate
   hold repair:  314 HB4xp67 delay cells, +6.0 ps
   whole route:  every wire destroyed, detailed route again to index 9,
                 150 violations (135 before the stage)

The extraction after the route read setup -490.4 ps (TNS -6,279.1 ps) and
hold -2.4 ps. A scratch timing session on that database and SPEF (not
committed) traced the worst path to the descriptor port::

   desc_data[14] (in)                 1,323.6 ps
   hold73555  HB4xp67_ASAP7_75t_L       148.5   (11.0 fF, slew 216.7 ps)
   wire60642  BUFx16f_ASAP7_75t_SL       48.1
   wire73457  HB1xp67_ASAP7_75t_L       170.9   (26.0 fF, slew 511.2 ps)
   wire73456  HB1xp67_ASAP7_75t_L       282.4   (16.9 fF, slew 336.7 ps)
   u_release.hold[14] D               2,030.7 ps, required 1,540.4 ps

Of the 58 wire buffers new in the stage, 38 are HB1xp67, which only the hold
repair could choose, since the delay cells are barred everywhere else: the
hold repair buffers the wires behind its own delay cells, and its estimate
before the route did not show the cost. The next paths (-131 to -97 ps) are
``u_framer0.tdata`` and the write broadcast to ``u_bank4``. acf23da bars the
delay cells again after the hold repair and runs the slew and setup repairs
once more without removing buffers; that change has not run yet. The whole
route did not lower the violations, so the stage's route remains a repair of
the nets it changes, not a cure for the supply's via stacks.
