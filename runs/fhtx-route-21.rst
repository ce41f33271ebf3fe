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
segmentation fault, 21 minutes in; no database was written. The cause was
found in the next session (below).

ECO stage: the cause of the crash and the fix
---------------------------------------------

Scratch sessions on run 21's ``5_2_route.odb`` (not committed), each with the
62 violation nets and every 150th signal net, 569 wires, destroyed and routed
again with the committed iteration bound::

   wires destroyed, guides cleared on kept nets:   115 violations 10% into
                                                   iteration 0, 3,079 after
                                                   it, no broken net
   the same after extract_parasitics in the session:
                                                   386,857 violations 10%
                                                   into iteration 0

OpenRCX in the stage's own session re-encodes the wires that the detailed
route then reads, and the router takes the kept nets as broken: this, not the
edits, gave the 7,785 ``checkConnectivity break`` messages and the crash.
Both extractions of the stage now run in sessions of their own
(``eco_extract.tcl``), the second on a database written after the route.
With every kept net's guide in place the router also assigns tracks to all
nets (1,000,982 guides, 438,549 vertical wires, as in the full route), so
only the nets without wires keep their guides (commits e9708f2, b857d81).

The next attempt (b857d81) gave the same extraction and repairs, kept 85,147
routed nets, routed 10,476 guides and came to 4,196 violations after
iteration 0 and 440 after iteration 1. In iteration 2 the router stopped with
``DRT-1231`` at ``u_walker.head_valid[0]``'s scan enable pin. A stopped router
leaves the session's database without any wire (the stage then counted 0
kept nets), so the stage cannot retry in its own session: fhtx.mk now lists
the pin from the stage's log and runs the stage again, which first destroys
the wires of every net on cells within 2 um of each listed pin (139 nets for
this pin).

The stage's second run (6ed7471) went as the first to index 5 (5,166, 484,
382, 238, 209 and 203 violations) and stopped at index 6, the last, with
``DRT-1231`` at ``u_lane_buffer1.g_store[7].data[271]``'s scan enable pin.
Both stopping pins are scan enable inputs on nets that the stage routed
again. The third run, with both pins listed (238 wires destroyed around
them, 84,910 routed nets kept), completed in 47 min at 12 threads, peak
28.7 GB::

   violations after each iteration, index 0 to 6:
   5,631  506  412  246  216  205  205
   left: 139 metal spacing, 56 shorts, 6 recheck, 4 pin (Lef)
         on M1 79, M2 53, M3 69, M4 4
   OpenRCX on the routed stage, read back for each corner:
   worst slack max -217.86
   worst slack min  -16.34
   tns max         -651.14

The route leaves 205 violations against the detailed route's 70, so the
stage adds more than it takes away: each of its iterations works over the
whole die, and the kept wires hem in the nets routed again. Hold improved from
-39.1 ps to -16.3 ps. Setup got worse: the worst path (read in a scratch STA
session of ``5_3_eco_routed.odb`` with the stage's SPEF) runs from
``desc_data[47]`` through ``wire70148``, an ``HB1xp67`` that the stage's
``repair_design`` had placed as a repeater on a 33 fF wire, whose output
slew reaches 557 ps (-202.0 ps at ``u_release.hold[47]``, then -152.2 and
-112.3 ps on two other ``hold`` bits, -39.7 ps at ``u_gather.lane_data[520]``
and -37.0 ps at bank 4's write data). The stage had lifted the delay cells'
don't-use before its slew and setup repairs; they are now lifted only for its
hold repair. That change is committed after this run and has not been run.

The final stage then ran on this database (3 min, and the GDS merge), so run
21 has a final database at 6ed7471: 84,268 standard cells without taps,
fill and partitions, 5,123 of them delay cells (6.1%), and 21,559 taps.

Sign-off on the final database
------------------------------

``signoff run signoff/fhtx.toml -j 8 --only size,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,levels,goals,lvs --out
build/signoff/fhtx-21`` and, beside it, ``--only drc -j 6 --out
build/signoff/fhtx-21-drc``, both on 6ed7471's final database (sign-off's
own extraction)::

   PASS  size, structure, placement, grid, crossings, macros, parasitics,
         corners, power
   N/A   antenna      the kit has no antenna rules
   OPEN  lvs          6 of 7: 11 shorts, VDD and VSS to signal nets among
                      them, at the router's shorts
   OPEN  slack        33 of 39: setup -210.7 ps at SS (8 of 42,390
                      endpoints, TNS -622.5 ps), -51.3 ps at TT, from
                      desc_data[47] to u_release.hold[47]; hold -3.7 ps at
                      SS (1 endpoint), -2.4 ps at FF (4 endpoints)
   PASS  sdc, constrained, exceptions
   OPEN  clocks       15 of 16: port register skew 63.7 ps at SS against
                      45.2 (267 of 1,518 port registers over); clock slew
                      passes
   OPEN  drc          3 of 4: M4.S.2, 2 markers at (403.2, 232.8); 636,343
                      markers in 22 rules that stock blocks break too; 690
                      of 3,450 windows, 1 h 31 min

No V6 cut spacing marker is left: the 78 nm cut pitch of a2db9d1 holds. The
checks routing, ir, electrical, levels and goals had not reported when the session had to land, and are not
counted here.

make measure on the final database
----------------------------------

``make measure`` (the project's own scripts, flat, on the final netlists and
``6_final.spef``)::

   PASS slvt fhtx: 7.38% SLVT of 84,268 standard cells
   PASS slvt grid_bank: 19.47% of 15,883
   PASS utilization fhtx: core 0.5165, free core 0.1360
   PASS utilization grid_bank: core 0.5650, free core 0.2372
   FAIL clocks clk: skew 133.6 ps among 39,910 registers of every level
        (at most 45 ps), insertion 929.0 ps
   FAIL clocks hclk: skew 86.8 ps among 81 registers, insertion 227.6 ps
   PASS clocks grid_bank clk: 30.6 ps among 2,599 registers
   FAIL flat timing setup SS: WNS -199.8 ps, TNS -660.7 ps
   FAIL flat timing hold SS: WNS -18.1 ps, TNS -29.9 ps
   PASS flat timing setup FF: WNS 25.2 ps
   FAIL flat timing hold FF: WNS -6.4 ps, TNS -13.1 ps

The per-bank table (``fhtx_handoff.rst``, regenerated) has every request
path positive (374.1 to 491.6 ps) and two returns negative: bank 0 -50.1 ps
and bank 5 -9.4 ps, the two banks farthest from the lane registers (390 um).
``make measure-fault`` was not run on this database.

Scan shift on the final netlists (``fhtx-scan``): 40 chains passed, 0 failed;
the cut-chain netlist gave 39 passed, 1 failed, as it must.

``make fhtx-bumps`` on the final database wrote ``signoff/fhtx_power.toml``
again without a change (135 VDD and 125 VSS bumps).
