Run 15: the south pins lifted for global placement, chains stitched again by leaf net
======================================================================================

Run 15 is the top on the required outline with the partition of this
machine's rebuild (``make grid_bank-views``, the same flow and RTL as
partition run 14; its whole sign-off gave SIGNOFF PASS again with the same
figures, setup +28.5 ps at SS and hold +10.5 ps at FF). It ran ``make
fhtx-place``, ``make fhtx-cts`` and ``make
build/fhtx/results/asap7/fhtx/base/5_1_grt.odb`` with no setting on the
command line: placement from the flow of 25a42d6, the tree from 1ad887e. The
figures are the tool's lines from the logs under
``build/fhtx/logs/asap7/fhtx/base``.

Placement
---------

Trial 15a (``fhtx-route-14.rst``) showed global placement pulling the bus
interface and symbol-time logic towards the south pins, which lie on the
die's edge at the central channel's mouth, 190 um beneath the spine, and
leaving it over banks 2 to 4. Legalization then put it in the strip and the
channels, and the worst path ran through 16 cells between x 357 and 586 um.

Fix (25a42d6): ``pre_global_place.tcl`` moves every south pin but ``clk``
and ``hclk`` (268 pins) to its gap's mouth on the spine, at y 190.769 um, for
global placement only; ``post_global_place.tcl`` puts them back on the die's
edge before anything else and counts the cells left over a partition::

   pre_global_place: 268 south pins lifted to y 190.769 um
   post_global_place: 268 south pins back on the die's edge
   post_global_place: 2 cells over the partitions
   post_global_place: 265 south pin buffers moved to y 190.769 um

Legalized, with estimated wires at SS (``report_timing.tcl`` on
``3_place.odb``): setup -0.8 ps (TNS -0.9 ps), against -825.1 ps in trial
15a; the ``hclk`` to ``clk`` register read-back +256.2 ps, against
-238.4 ps. Trial 15b, the same flow on the partition's early views, gave
-26.4 ps and 1 cell over a partition. The placed picture is
``runs/fhtx_placed.png``.

The tree
--------

The tree step took 2,011 s. The balance brought 2,414 leaf groups from 781.3
to 969.8 ps at SS to 959.8 to 998.1 ps with 3,704 buffers.
``scan_restitch.tcl`` (1ad887e) then stitched the eight chains again by leaf
net::

   scan_restitch: 8 chains; links between leaf nets 16234 before, 2922 after;
   link length 34687 um before, 142327 um after; 121 buffers removed

The hold repair then needed 5,873 delay cells in five rounds (4,290, 1,158,
362, 47 and 16), against 20,171 in run 14, whose chains kept placement's
order: 6.8% of the 86,207 standard cells that the tree step left (taps
excluded). The price is 107,640 um more scan wire, about 7% of run 11's
routed wire length (1.51 m).

After the tree, with estimated wires: setup -139.7 ps at SS (TNS
-4,397 ps; run 14: -205.4 ps), hold -77.2 ps (65 endpoints that the repair
left because their setup slack was under its guard, the worst on
``u_walker.head_sym[7]``, most on ``u_framer1.tdata``).

The setup misses are clock-gate enables. The worst, -143.7 ps, runs from
``desc_valid`` (input delay 490 ps after the port registers' mean arrival,
965.6 ps) through 235 ps of channel wire, buffers and an AND gate into the
enable of ``u_release.u_hold_gate.u_icg_part3``, whose clock arrives at
708 ps, 257 ps ahead of the registers below it; ``gw_valid`` into
``u_grid_write``'s entry gates (-142.3 ps) and the lane buffers' store
gates (-55.7 ps) are of the same kind. A gate that sits a subtree above its
registers gives its enable path that subtree's insertion less; the designed
tree of the issue, with gated subtrees local and short, is what removes it,
and it is not yet built.

First global route
------------------

The global-route step (``global_route_step.tcl``) took about 45 minutes. Its
first route, after three congestion iterations::

   overflow 3,295: M2 26, M3 17, M4 15, M5 9, M6 1,241, M7 1,987
   setup -295.0 ps (SS), hold -80.2 ps

Repair on the route's parasitics: slew on 532 nets (751 buffers, 106
resized), setup by 300 moves to -156.3 ps (408 endpoints, TNS -15,971 ps,
the worst into ``u_release.hold[44]``), hold by 1,782 more delay cells in
four rounds (69 endpoints left at -48.5 ps under the setup guard), so the
top holds 7,655 delay cells in all. The second full route::

   overflow 3,402: M2 11, M3 4, M4 5, M5 2, M6 1,240, M7 2,140
   setup -375.1 ps (TNS -46,748 ps), hold -55.6 ps

Run 14 overflowed by 12,806, 10,160 of it over bank 3. The floorplan check
with ``--routes`` on this step's database passes all 73 items, among them
``crossings``: 0 top nets cross a partition on a layer other than M7. The congestion map of the second route
(``runs/fhtx_congestion.png``, ``runs/fhtx_congestion.txt``) puts 3,353 of
its 3,375 gcell overflow on M6 and M7, all of it over the release unit's
cluster in the spine beneath the notch (x 497 to 546 um, y 218 to 232 um,
usage up to 2.12 times capacity). The lower layers carry 22, at the central
channel's mouth, where the south pins' 265 buffers turn into the spine.

Cause: the guides of that 50 x 14 um window hold 1,137 clock nets on M6
and 1,011 on M7, against 96 and 21 signal nets. Clock nets are routed on M6
and M7 only, and 1,491 of them kept the tree builder's non-default rule
(double spacing), not only the trunk: the release unit alone has 432
clock gates and 1,738 clock nets. Fix (c6ff209): the rule comes off every
net below a clock gate (1,448 nets) and stays on the trunk's 43. Run 15b
repeats the global-route step from the same tree with it.

Detailed routing was not started: the route overflows and setup is
-375 ps, against zero overflow and about -20 ps that the flow waits for.

Run 15b: the rule on the trunk only
-----------------------------------

Run 15b repeated the global-route step from run 15's tree (the same
``4_cts.odb``) with c6ff209, ``make
build/fhtx/results/asap7/fhtx/base/5_1_grt.odb`` with nothing on the command
line; run 15's own database is not kept in the build folder::

   pre_global_route: non-default rule taken off 1448 nets, kept on 43
   first route:  overflow 1,964 (M6 759, M7 1,137, M2 to M5 68)
                 setup -182.7 ps, hold -41.6 ps
   repair:       slew on 413 nets (572 buffers), setup by 300 moves to
                 -205.1 ps (355 endpoints), 1,006 hold delay cells
   second route: overflow 1,912 (M6 765, M7 1,090, M2 to M5 57)
                 setup -253.8 ps (TNS -12,139 ps), hold -38.3 ps

Against run 15 the overflow fell from 3,402 to 1,912 and setup on the second
route from -375.1 to -253.8 ps; the top holds 6,879 hold delay cells. The
congestion map (``runs/fhtx_congestion.png`` and ``.txt``, now of run 15b)
still puts 1,850 of its 1,907 gcell overflow on M6 and M7 over the release
unit (worst 2.00 times capacity on M7 at x 540, y 221 um), and 57 at the
central channel's mouth on M2 to M5. The clock nets below the release unit's
432 gates, routed on M6 and M7 only, still need about twice the tracks that
those layers have over the unit's cluster. What is left to try, in the order
of what the figures support: routing the gated nets below M6 while the trunk
stays on M6 and M7, spreading the release unit's cluster into the empty tip
east of bank 4, and merging its gates' clones where they serve few
registers. None was run; detailed routing was not started.

Run 15c: the clock routed on M4 to M7
-------------------------------------

A trial route of run 15's tree (``grt_trial.tcl`` in a scratch session, the
first route only, with ``MIN_CLK_ROUTING_LAYER=M4`` on the command line)
overflowed by 486 against 15b's 1,964. c1d577e sets it in the
configuration, and 9ad9362 makes the global-route step depend on the
configuration (without it make found the step up to date). Run 15c repeated
the step from the same tree with nothing on the command line::

   first route:  overflow 486 (M2 55, M3 177, M4 207, M5 30, M6 15, M7 2)
                 setup -181.5 ps, hold -59.5 ps
   repair:       slew on 386 nets (537 buffers), setup by 300 moves to
                 -218.6 ps (594 endpoints), 2,849 hold delay cells
   second route: overflow 443 (M2 42, M3 169, M4 194, M5 25, M6 10, M7 3)
                 setup -168.5 ps (TNS -19,885 ps), hold -39.1 ps

The M6 and M7 overflow over the release unit is gone; what is left lies on
M3 and M4 around the elbow and the central channel's mouth (x 370 to 470 um,
y 198 to 240 um; ``runs/fhtx_congestion.png`` and ``.txt``, now of run
15c). The clock's lower layers cost hold: the top now holds 8,722 delay
cells (5,873 from the tree, 2,849 from this step; 9.8% of 89,305 standard
cells), against 6,879 in 15b, and
the balance, estimated on M6, has not been read on this route. Setup misses
remain clock-gate enables and ``u_release.hold``. Detailed routing was not
started. The floorplan check with ``--routes`` on this step's database passes
all 73 items (``crossings``: 0 nets). The map of 15c also shows one row of
gcells over capacity on the horizontal layers straight across bank 7, about
346 um up. No net's guide lies inside bank 7's outline (read from the
database), so the row holds no route; why the router counts it over capacity
has not been looked into.

Release run of the top
----------------------

``signoff run signoff/fhtx.toml -j 4 --release`` at 9ad9362, during run
15c's global-route step, gave SIGNOFF FAIL: lock, design, bench, coverage,
mutants and size passed; every check that reads the layout failed with
``there is no file build/fhtx/results/asap7/fhtx/base/6_final.odb``, goals
failed for want of ``die_area_um2``, and record failed on figures that the
run did not measure.
