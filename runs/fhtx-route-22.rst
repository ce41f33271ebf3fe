Run 22: the ECO stage routes the whole design again
===================================================

The machine was replaced between sessions and no build folder survived, so
run 22 builds both levels again from the committed files in a fresh build
folder: ``make all`` at fb3f9a5 (four threads for the partition, eight for
the top to the global route, twelve for the detailed routes). The ECO stage
then runs with aebc5a2's change, which the top's earlier stages do not read.
Timing is at SS unless a line says otherwise.

Partition
---------

``signoff run signoff/grid_bank.toml -j 4 --record`` on the rebuilt partition
gave SIGNOFF PASS, 27 passed, with the figures of its earlier runs: setup
+28.5 ps, hold +10.5 ps (``grid_bank-signoff.rst``).

Tree and global route
---------------------

Both repeat run 21's to the figure, as they must at fixed thread counts::

   clock_balance: after: 2388 groups, mean arrival at SS from 882.8 to 925.5 ps
   after the tree: setup -2.06 ps (TNS -27.9 ps), hold -1.23 ps, 4,554 hold delay cells
   second route, in a session of its own:
                   setup -15.81 ps (TNS -173.6 ps), hold +4.20 ps, overflow 0
   clock_balance: final global route: 2388 groups from 874.3 to 931.4 ps

ECO stage: the cause and the change
-----------------------------------

In run 21 the ECO stage routed again only the nets of its 283 new or changed
cells and the 62 nets with the detailed route's violations, among some 85,000
kept wires. That route stopped twice on ``DRT-1231`` at scan enable pins
beside rerouted nets, and the third attempt ended with 205 violations against
the detailed route's 70, nearly all on M1 to M3 (79, 53 and 69). The stage now destroys every wire after its
repairs and routes the whole design again from the global route's guides,
with the detailed route's own bound (index 9); a scratch trial on the
partition's routed database showed that every net keeps its guide once its
wire is destroyed and that the router then lays all of them again. Because
every wire moves, hold is repaired to 6 ps over instead of 2 (commit aebc5a2).

Detailed route
--------------

The detailed route, unchanged since run 21 (index 9 at twelve threads), took
1 h 47 min where run 21's took 1 h 14 min, and did not repeat run 21's
iterations, though the global route had repeated to the figure::

   violations after each iteration, index 0 to 9:
   49,229  13,276  11,671  1,464  503  293  182  154  116  96
   run 21: 49,104  12,656  11,130  1,511  406  218  134  92  70  70
   peak 26.0 GB

Every one of the 96 violations is on M3 and has VDD or VSS as one of its two
sources (69 shorts, 25 metal spacing, two end-of-line): signal wires against
the M3 shapes of the supply's via stacks from the M2 rails to the M7
landings. All lie in the spine (y 200 to 313 um, x 143 to 555 um), 37 of
them at x 395 to 420 um near the notch's west edge, where run 21's final
database had its two M4.S.2 markers too.

Read in the final database at one of them (403.56, 234.61 um on M3): under
each 0.544 um M7 strap, every M2 rail, 0.54 um apart, carries a stack of
seven-cut vias (``VIA23_1_7_78_78``, ``VIA34_1_7_78_78``,
``VIA45_1_7_78_78``) whose M3 and M4 pads are 0.50 um wide, so the M3 tracks
beneath each strap are cut every 0.54 um along the whole spine, and the
violations sit on those pads. Fewer cuts a stack, or stacks on fewer rails,
would free those tracks. The static drop would have to be measured again
with either, and neither has been tried.

ECO stage: stopped
------------------

The ECO stage's extraction of the routed database, read back for each
corner, gave::

   worst slack max -58.53
   worst slack min -37.15
   tns max        -2755.21

(run 21: -50.80, -39.05, -2968.30). At the detailed route's pace on this
machine, the stage's second whole route would have ended after the session
had to land, so the stage was stopped here and has not run. The new
whole-design route of aebc5a2 is therefore untried on the top.

Final database without the ECO stage
------------------------------------

To have a final database for the sign-off checks that had not reported on run
21 (routing, ir, electrical, levels, goals), the fill and final stages were
run on the detailed route with ``PRE_FILLCELL_TCL`` emptied on make's command
line. This database is not what the committed flow builds; its figures are
recorded here and in ``signoff/pending``, and none of them goes into the
README's table.

Clock arrival on the extraction
-------------------------------

A scratch STA session (not committed) read the final database with its
``6_final.spef`` at SS and compared each of the balance's 2,388 groups (the
registers of a leaf net, or a partition's pin plus its view's insertion
delay) with the same netlist on the flow's placement estimate (clock wires at
M6's values)::

   estimate:   groups from 881.8 to 930.9 ps
   extraction: groups from 796.3 to 919.5 ps, median 867.2 ps
   extraction less estimate, per group: mean -36.5 ps, deviation 17.4 ps,
                                        from -91.4 to -1.0 ps
     builder's leaf groups (1,697)      -35.2 ps, deviation 15.7 ps
     balancing buffers' groups (683)    -39.2 ps, deviation 20.9 ps
     partition pins (8)                 -56.4 ps, deviation 16.5 ps

A common offset would do no harm, but the scatter spreads the groups over
123 ps, and that spread fails setup. What sets each group's error was not
looked into. The worst path (-58.5 ps) runs
from the section store's ``selected[52]`` to ``u_release.g_queue[0].head_word[5]``.
Its launch clock arrives at 862.9 ps and its capture clock at 740.5 ps, so the
clock costs it 122 ps. The grid write entries' ``follows`` flags (-36.5 ps) are
captured at 741.3 ps against a port budget that counts from 885.4 ps. A
balance on the detailed route's extraction, with the clock wires kept through
the ECO's route, is what the figures call for. The R13 fix in the plan
names that stage, and it is not yet built.

Bank 0's return, timed in the same session with the partition's view, meets
at +6.9 ps. 328 ps of it is ``rt_lane``'s buffer tree, three buffers with
fan-outs of 38, 63 and 71 and slews up to 196 ps, which feeds the lane
merge's and-or gates of every data bit.

make measure on the final database without the ECO stage
--------------------------------------------------------

``make measure`` stopped at the first failing item (the clocks), and
``make -k measure-flat`` then ran the flat timing::

   PASS slvt fhtx: 7.36% SLVT of 84,015 standard cells
   PASS slvt grid_bank: 19.47% of 15,883
   PASS utilization fhtx: core 0.5165, free core 0.1358
   PASS utilization grid_bank: core 0.5650, free core 0.2372
   FAIL clocks clk: skew 123.9 ps among 39,910 registers of every level
        (at most 45 ps), insertion 920.0 ps
   FAIL clocks hclk: skew 86.8 ps among 81 registers, insertion 222.8 ps
   FAIL flat timing setup SS: WNS -58.5 ps, TNS -2,682.0 ps
   FAIL flat timing hold SS: WNS -16.5 ps, TNS -23.7 ps
   PASS flat timing setup FF: WNS 104.2 ps
   FAIL flat timing hold FF: WNS -8.5 ps, TNS -231.6 ps
   grid_bank alone: setup +28.9 / +142.1 ps, hold +18.1 / +10.5 ps (SS / FF)

The per-bank table of this database (``build/measure/fhtx/handoff.rst``, not
committed, since the committed table stays run 21's from the committed flow)
gives every request path positive (374.0 to 492.6 ps) and the returns::

   bank     0     1      2      3     4     5     6      7
   return  -2.4  57.9  204.4  184.6  63.6  5.4  42.7  139.5   ps at SS
   run 21 -50.1  27.8  161.3  179.2  62.4 -9.4  16.7  105.9

Sign-off on the final database without the ECO stage
----------------------------------------------------

``signoff run signoff/fhtx.toml -j 12 --only size,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,levels,goals,lvs --out
build/signoff/fhtx-22``, started at 5c50e94's flow (drc left out for time)::

   PASS  size, structure, placement, grid, crossings, power, macros,
         parasitics, corners
   N/A   antenna      the kit has no antenna rules
   OPEN  lvs          6 of 7: 2 shorts, VDD to three signal nets and VSS to
                      three, at the router's supply shorts on M3 (run 21: 11)
   OPEN  ir           1 of 2: VDD passes; VSS 2.08% (14.5 mV at u_bank1,
                      177.5, 96.7 um) against 2%
   OPEN  electrical   11 of 13: one pin over the slew limit at SS in both
                      modes, broadcast_260_1372/A 326 ps against 320
   OPEN  slack        32 of 39: setup -58.5 ps at SS (128 of 42,390
                      endpoints, 2.73 ns in all), the section store path
                      above; hold -5.4 ps at SS (desc_data[0] to
                      u_release.hold[0]), -4.5 ps at TT and -8.5 ps at FF
                      (84 endpoints, a scan link into u_regs.sym_cycles[5])

The top grid's first drop figure on the required outline passes on VDD and
misses on VSS by 0.08 points, at the bottom row's bank 1. The slack,
electrical and lvs figures are those of the database before the ECO stage's
repairs, which did not run.

The scan shift simulation on this database's netlist (the command of ``make
fhtx-scan``): 40 chains passed, 0 failed.
