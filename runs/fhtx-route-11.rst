Top: lane merge in floorplan order, and routing (run 11)
=======================================================

Run 11 starts again from synthesis, with the lane merge of ``gather``
rewritten in the order of the floorplan and the top's cells spread further,
and repairs setup and hold after global routing. Figures are at SS unless a
corner is named, read from the flow's logs under ``build/fhtx/logs``.

Cause: the merge doubled back across the spine
----------------------------------------------

``scripts/spine_cuts.py`` counts the nets whose pins lie on both sides of a
vertical cut of the top. On run 9's placement, the cut just west of the
elbow carried 2,873 nets, against the plan's 1,020::

   cut at x 340 um: 2873 nets
      1359  logic -> logic
       590  logic -> u_gather.lane_data
       247  logic -> logic, partition
       144  logic -> partition

The lane merge was written as one chain in bank order, 0 to 7. Banks 0 to 4
are the bottom row from west to east and 5 to 7 the top row west of the
notch, so that chain ran east along the bottom row, back west to bank 5 and
east again to the lane registers. Synthesis balanced it into a tree, and the
placer put the tree's gates near the middle of the eight banks, west of the
lane registers, so that each lane's 296 bits crossed the cut twice: 590 nets
from the tree's last gates into the lane registers, beside 1,359 nets between
gates that synthesis left unnamed.

Fix
---

- Each lane's merge now runs from the west edge through the columns of banks
  0 and 5, 1 and 6, 2 and 7, and from the east edge through banks 4 and 3, to
  the lane register. The partial merges carry ``keep``, since synthesis would
  balance them again. The bench passed 16 of 16 items on the new RTL, and
  coverage and mutants passed. Synthesis gave 60,340 cells, 53,565 of them
  neither buffers nor ties (run 9: 58,183 and 53,648); yosys's ABC step puts a
  buffer on each kept net, 2,368 in all.
- The placement density falls from 0.55 to 0.45: at 0.55 the cells packed to
  64% of the 20 um bins west of the notch, where M2 took half of run 9's
  overflow.
- The project's global-route step repairs slew and setup and tops up the
  hold delay cells on the routes' parasitics (below).

After global placement the same cut carries 2,279 nets. A scratch trace of
each crossing net's ends through up to three gates found 593 of them
carrying the west half's merged lanes into the lane registers, which they
now enter once::

   cut at x 340 um: 2279 nets
      1333  logic -> logic
       276  logic -> logic, partition
       123  u_gather.lane_data -> logic, u_gather.lane_data
       117  logic -> partition

A global route of the placed database alone (no clock tree and no hold
cells, three extra iterations, the same settings for both) compares the two
placements:

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire length (um)
     - Overflow
     - in the spine
   * - run 9 (chain in bank order, density 0.55)
     - 1,676,493
     - 5,737
     - about 2,000
   * - run 11 (floorplan order, density 0.45)
     - 1,525,327
     - 3,313
     - about 200

Most of run 11's overflow at this stage (3,026) lies in 18 nets that cross a
partition, see below. After legalization the worst setup slack is -5.6 ps
(TNS -23.5 ps).

Clock tree
----------

The tree step is that of run 9. The balance script put 879 buffers ahead of
clock gates and leaf groups::

   clock_balance: before: 2381 groups, mean arrival at SS from 632.7 to 752.3 ps, median 708.6
   clock_balance: target 731.9 ps, the 95 th percentile of the groups' means
   clock_balance: after: 2381 groups, mean arrival at SS from 721.9 to 817.6 ps, median 734.9

The spread after balancing is wider than run 9's (765.6 to 813.1 ps): a
buffer ahead of a clock gate delays all the gate's leaf groups by the gate's
mean, so the gate's latest groups overshoot the target. That is a weakness of
the script, not fixed in this run. Setup repair left -13.3 ps on a partition's
scan input (``u_bank5/scan_in[0]``), TNS -42.9 ps, and the hold rounds added
19,507 delay cells (run 9: 19,965) for a worst hold slack of +4.0 ps, with
87,431 cells in all.

Global route
------------

With the clock nets' non-default rule taken off, the main route of the
global-route step ends at::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1931070        496838           25.73%             5 /  2 / 1088
   M3             2367034        611680           25.84%             0 /  4 / 1238
   M4             1957091        688342           35.17%             5 /  1 / 375
   M5             1777661        383264           21.56%             1 /  3 / 1022
   M6             1334451        356073           26.68%             2 /  0 / 106
   M7             1161104         50374            4.34%             0 /  2 / 345
   Total         10528411       2586571           24.57%            13 / 12 / 4174

against 25,994 in run 9. Of the 3,944 overflow that the congestion report
lists, 3,360 lie in gcells without capacity over the partitions, in 19 nets.
Four are leaf clock nets of the section store whose registers were legalized
into the central channel below the spine. The others are scan nets between
the south edge and the spine, whose repeaters stand near the straight line
between their ends, moved by legalization into the channels and the south
strip, so that consecutive repeaters stand in different channels with
a partition between them; for example ``scan_in[32]`` to the first register
of chain 32 runs through repeaters at (291, 5), (233, 93) and (120, 141) um.
The other 584 lie in the spine and the central channel.

Repair after global routing
---------------------------

The global route's parasitics read::

   worst slack max -198.62
   worst slack min -96.12

The first repair attempts ran inside ``global_route -start_incremental``,
and made almost no progress: ``repair_design`` stood at 5,000 of 91,000 nets
for ten minutes, and ``repair_timing`` had not reached its tenth move in as
long. Run ahead of
the incremental route, as in the flow's own step, ``repair_design`` took 3
minutes (129 buffers on 110 nets with slew violations), and ``repair_timing``
then stopped improving: the worst path, from a partition's ``rt_valid`` into
``u_gather.lane_valid[1]``, stayed at -144.3 ps from the 200th move, and the
total slack had stopped moving by the 800th. Bounded at 300 moves (13
minutes) it ended at::

       final |      43 |    1214 |       60 |     10 |    36 |    +0.0% | -138.627 |    -7412.8 |    -7920.8 |    463 | u_walker.rd_valid\[0\]$_SDFF_PN0_/SI

The worst path there is the scan input of chain 32, through the repeaters
in the channels told above. Hold on the routes' parasitics, with the clock
nets now routed, had 8,241 endpoints under the 8 ps margin. ``insert_buffer``
routes the design again after each cell when the parasitics come from the
global route, so one round had not ended after 20 minutes; ``hold_fix.tcl``
now chooses the cells on the routes' parasitics and inserts them on
placement estimates::

   hold_fix: round 1: 8241 endpoints under 8 ps, worst -96.1 ps, total -88562.8 ps
   hold_fix: round 1: 5491 delay cells
   hold_fix: round 2: 1415 endpoints under 8 ps, worst -62.0 ps, total -4050.8 ps
   hold_fix: round 6: 48 endpoints under 8 ps, worst -27.8 ps, total -263.3 ps

The 48 endpoints left are those whose setup slack would not stand a delay
cell. Detailed placement inside the incremental route that followed then
stopped the tool::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin

since the router had not seen the nets that the cells brought in. The step
now saves the repaired design, legalizes it and routes it again in full.

Logic checks and scan shift on run 11's netlist
-----------------------------------------------

A scratch sign-off configuration, the same as ``signoff/fhtx.toml`` but with
the database of the tree step (``4_cts.odb``) in place of the final one, ran
the logic checks on run 11's netlist, with its scan chains and hold delay
cells::

   FAIL  equiv        6 of 7 items passed, 77 s
         fail pending/*: nothing fails under the pending row fhtx:equiv: remove the row
   FAIL  structure    7 of 8 items passed, 77 s
   FAIL  crossings    12 of 13 items passed, 112 s
   FAIL  gatesim      24 of 25 items passed, 534 s
   FAIL  rtl          6 of 7 items passed, 1055 s

Each check's own items pass; the one item that fails in each is the pending
row, which stands for the final database and has nothing under it in the
scratch run. ``scripts/scan_shift.sh`` on the netlist written from the same
database (tap cells taken out) shifted all 40 chains, the top's eight and the
partitions' 32, in 13 minutes::

   chain 39: 79 flops, 2909 bits compared, 0 wrong, 0 unknown
   40 passed, 0 failed

Global route after repair
-------------------------

The repaired design (94,672 cells, 7,085 of the delay cells from this step)
was legalized and routed again in full, in 48 minutes for the whole step at
8 threads::

   M2             1931098        497151           25.74%             4 /  2 / 971
   M3             2367034        616504           26.05%             0 /  4 / 925
   M4             1957091        688158           35.16%             5 /  1 / 398
   M5             1777661        383199           21.56%             0 /  3 / 386
   M6             1334451        361568           27.09%             2 /  0 / 156
   M7             1161104         53917            4.64%             0 /  2 / 988
   Total         10528439       2600497           24.70%            11 / 12 / 3824
   worst slack max -138.01
   worst slack min -42.66
   tns max -9663.72

The congestion map (``runs/fhtx_congestion.png``, ``runs/fhtx_congestion.txt``,
from this database) shows the spine below 1.0 but for a few gcells west of
the elbow, and the scan nets' straight runs across banks 0 to 3 in red. The
fresh route took other detours than the one that setup was repaired on, so
the worst setup paths are now the write broadcast to bank 4::

   u_bank4/wr_data[16] (grid_bank)      1430.10 1568.11 -138.01 (VIOLATED)
   u_release.hold_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1532.18 1660.67 -128.49 (VIOLATED)

and the worst hold paths scan links into the section store::

   u_release.u_store.g_entry[41].entry_data[17]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  571.86  529.20  -42.66 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - nets across the cut west of the elbow, placed
     - 2,873
     - 2,279
   * - overflow, placed only
     - 5,737
     - 3,313
   * - overflow after the tree
     - 25,994
     - 4,174
   * - overflow after repair and a second route
     - not run
     - 3,824
   * - setup, global route (ps)
     - -300.8, no repair
     - -138.0 after repair
   * - hold, global route (ps)
     - -105.5, no repair
     - -42.7 after repair
   * - cells
     - 88,805
     - 94,672

Not done
--------

Detailed routing was not started from this database, because it could not
have ended before the work had to be committed; no GDS, no extracted timing
and no flat timing exist for the top. What the next run needs, from these
figures: the scan nets' repeaters kept out of the side channels (their
routes cross partitions on layers that the partitions block, 3,360 of the
overflow), the OR of the eight banks' ``rt_valid`` into ``lane_valid`` given
the merge's order (it stayed at -144 ps through repair), the clock balance
limited to what a gate's latest group allows, and repair once more on the
final global route before detailed routing.
