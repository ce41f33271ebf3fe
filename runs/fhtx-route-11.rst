Top: lane merge in floorplan order, and routing (run 11)
========================================================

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

Detailed route
--------------

Detailed routing started from this database (``5_1_grt.odb`` of commit
c5c182e) with the flow's bound of 25 iterations at 12 threads. Iteration 0
took 73 minutes, with run 12's steps running beside it, and ended at::

   [INFO DRT-0199]   Number of violations = 64973.

Iteration 1 stood at 46,207 at 40% of its work. At that rate the 25
iterations could not have ended within the session, and a run that is
stopped leaves no database, so it was stopped there and started again from
the same database with ``DETAILED_ROUTE_END_ITERATION=1`` on the make command
line, which gives iterations 0 and 1 and then the flow's fill and finishing
steps. The committed configuration keeps the bound of 25. Iteration 0 came
out the same (64,973), in 47 minutes; after iteration 1, 1 hour 46 minutes
into the route::

   [INFO DRT-0199]   Number of violations = 17326.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    518      0    373      0     46      0     88      0
   EOL                  0    979      0    233      0    346      0    101      0     13      0      5
   Metal Spacing       23    323      0   2018      0    217      0    365      0    176      0     19
   Recheck             26    665      0    503      0    101      0     27      0      6      0      1
   Short                0   1066     50   1013     20    411     13    123      6    315      1      7
   eolKeepOut           0   4014      0    738      0   1892      0    360      0    110      0     15
   Total wire length = 1509438 um.
   Total number of vias = 1246811.
   [INFO ANT-0002] Found 0 net violations.

The whole route step took 2 hours at 12 threads (peak 23 GB). The router's
report (``5_route_drc.rpt``) lists 14,095 markers; binned by height, 12,745
of them (90%) lie between y = 180 and 260 um, in the spine, the most
frequent end-of-line keep-out on M2 (3,876) and M4 (1,815) and shorts on M2
(1,021) and M3 (933); 1,996 touch the supply nets, and 327 lie below
y = 160 um, over and between the bottom partitions, where the flow's picture
below shows them on the scan nets' runs across banks 2 and 3 and in the
channel between them. The flow then placed 1,575,409 fill cells, merged the partitions' GDS and
wrote ``6_final`` (fill and finishing took about 8 minutes).

The flow's own picture of the routed top, with the router's markers as white
crosses, is ``runs/fhtx_routed.png`` (written by the flow's final report from
``6_final.odb``, copied unchanged).

Measurements on the routed top
------------------------------

``make measure`` at commit 030912d (its scripts unchanged since c5c182e) on
run 11's ``6_final`` and the routed partition; the flat sessions read both
netlists and each partition copy's SPEF::

   PASS slvt fhtx: 7.36% SLVT of 95266 standard cells, at most 32%
   PASS utilization fhtx: core utilization 0.6411 (cells, taps and macros over the core), at most 0.70
   PASS utilization fhtx: free-core utilization 0.2439 (cells and taps over the free core), at most 0.70
   FAIL clocks clk: skew 262.4 ps among 39910 registers of every level, at most 45 ps; insertion delay 1010.3 ps; report_clock_skew 325.4 setup, -327.8 hold
   PASS clocks hclk: skew 10.4 ps among 81 registers of every level, at most 45 ps; insertion delay 172.7 ps; report_clock_skew 162.2 setup, -122.4 hold
   FAIL flat timing setup SS: WNS -469.0 ps, TNS -78579.1 ps
   FAIL flat timing hold SS: WNS -58.2 ps, TNS -3131.0 ps
   FAIL flat timing setup FF: WNS -166.0 ps, TNS -1206.6 ps
   FAIL flat timing hold FF: WNS -74.9 ps, TNS -57005.1 ps

On the extracted wires the top's registers arrive from 747.9 to 1,010.3 ps
and the partitions' from 796.4 to 909.7 ps, where the balance, made on
placement estimates, had put the groups' means within 95.7 ps. The worst
setup path is the write broadcast into bank 4: the top's last buffer before
the partition's ``wr_data[16]`` pin drives 112.5 fF over the routed wire
(fan-out 4), and the wire and the partition's own hold delay cell behind the
pin take 871.9 ps together (a scratch flat session with slew and load,
columns fan-out, load in fF, slew, delay and arrival in ps)::

     4  112.5   26.0   44.9 1116.1 v place36859/Y (BUFx10_ASAP7_75t_L)
     1    1.1  100.4  871.9 1988.0 v u_bank4/hold5450/Y (HB4xp67_ASAP7_75t_L)
        -469.0   slack (VIOLATED)

The per-bank table of R10 is ``runs/fhtx_handoff.rst``, generated by
``scripts/flat_timing.tcl`` in that run: the return paths miss by 7.6 ps
(bank 6) to 157.0 ps (bank 4), the requests have 318 to 509 ps to spare.

``scripts/scan_shift.sh`` on the final netlist, as ``make fhtx-scan`` runs
it, shifted every chain::

   chain 39: 79 flops, 2909 bits compared, 0 wrong, 0 unknown
   40 passed, 0 failed

Hand-off views
--------------

The commands of ``make fhtx-views`` (one session a corner, each with the
partition's view of that corner) wrote the top's views from this
``6_final`` in 13 minutes at 4 threads: abstract LEF, Liberty at SS, TT and
FF, the views' SDC, and copies of the GDS, netlist and SPEF, under
``build/fhtx/views``. They carry run 11's misses.

Sign-off of the routed top
--------------------------

``signoff run signoff/fhtx.toml -j 8`` on run 11's ``6_final`` (started at
commit 030912d with the pending rows of ab3a047) gave, in the order that the
checks ended::

   PASS  size         2 of 2 items passed, 115 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  bench        16 of 16 items passed, 149 s
   FAIL  structure    7 of 8 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 239 s
   FAIL  antenna      0 of 1 items passed, 268 s
   FAIL  equiv        6 of 7 items passed, 290 s
   FAIL  placement    4 of 5 items passed, 510 s
   FAIL  gatesim      24 of 25 items passed, 614 s
   PASS  mutants      2 of 2 items passed, 762 s
   FAIL  crossings    12 of 13 items passed, 1286 s
   FAIL  rtl          6 of 7 items passed, 1315 s
   FAIL  grid         7 of 8 items passed, 3780 s
   FAIL  power        4 of 5 items passed, 3983 s
   FAIL  macros       7 of 8 items passed, 4453 s
   FAIL  corners      11 of 12 items passed, 5107 s

In each FAIL the one item that fails is the pending row, under which nothing
fails any more (``nothing fails under the pending row ...: remove the row``):
the check's own items pass on the routed netlist (power with the note that
its activity comes from a run without cell delays, so that glitch power is
left out, and that each partition counts with the 50.64 mW of its own run),
and the antenna check has
no item of its own, since the kit has no antenna rules. Those rows are taken
out of signoff/pending. The run had not ended when the work was committed;
the checks that it had not reached (the other layout checks, the timing and
deck checks, levels and goals) stay in signoff/pending with that reason and
with the figures known. The timing reports that it had written by then
(``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt`` in its folder), the
worst of each file:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -214.5, ``u_release.u_store.selected[17]`` into ``u_release.ur_section[88]``
     - -58.2
   * - func, FF
     - -31.7
     - -74.9, ``u_release.section_count[6]`` into the section store
   * - shift, SS
     - +2,436.7
     - -58.2
   * - shift, TT
     - +2,971.6
     - -66.3

Sign-off times the partitions by their views, where the project's flat
timing reads their netlists and SPEF; that is why its worst setup path at SS
(-214.5 ps) is not the flat one (-469.0 ps, inside bank 4's input). The run
was started without ``--record``. The deck check (KLayout, by tiles) was
running when the work was committed.

Whole sign-off run with ``--record``
------------------------------------

``signoff run signoff/fhtx.toml -j 8 --record`` was started again on run
11's routed database at commit 890f34d (``build/signoff/fhtx-rec``). Its
first attempt was stopped by the kernel for want of memory, 74 minutes in,
with a scratch detailed route of 21 GB beside it (its main process held
25 GB); the second ran with only global-route steps beside it. In the
order that the checks ended:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items, seconds
   * - lock, size, design, bench, structure, coverage, equiv, crossings, gatesim, mutants, rtl
     - PASS
     - every item; rtl at 2,062 s
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - lvs
     - OPEN
     - 6 of 7, 3,753 s
   * - grid, placement
     - PASS
     - 4,644 s and 5,110 s
   * - parasitics
     - FAIL, on its pending row only
     - 3 of 4, 5,648 s
   * - electrical
     - OPEN
     - 1 of 13, 5,648 s
   * - slack
     - OPEN
     - 30 of 39, 5,653 s
   * - corners, macros, power
     - PASS
     - 5,653 s to 6,047 s
   * - drc
     - OPEN
     - 3 of 24, 9,364 s
   * - exceptions, constrained, sdc
     - FAIL, on their pending rows only
     - 3 of 4, 19 of 20 and 21 of 22, about 9,770 s
   * - clocks
     - OPEN
     - 11 of 16, 9,769 s

What it found on the routed top:

- lvs: 736 shorts between nets, among them ``tx1_tdata[190]`` to
  ``tx1_tdata[191]`` and VDD to VSS, where the router left 3,025 short
  markers; the kit has no LVS deck, so the GDS's metal and vias were traced
  to the cells' pins.
- drc: on 552 of the die's 2,760 windows, 21 rules break on M3 to M7, most
  around x 338 to 381 um and y 163 to 219 um in the spine, for example::

     fail rule/M4.S.2: 682 of 'Min. horizontal spacing between M4 : 40nm' at (370.54, 206.27) in fhtx, ...
     fail rule/M5.S.2: 220 of 'Min. vertical spacing between M5 : 40nm' at (366.20, 206.32) in fhtx, ...

  and 613,128 markers in 26 rules that stock blocks break too are not
  judged.
- electrical: 788 pins over the 320 ps slew limit at SS (441 at TT, 425 at
  FF), the worst 775 ps at SS on the section store's write data (a BUFx10
  driving 64 entries over 47 fF of routed wire, see
  ``runs/fhtx-route-13.rst``), and one or two pins over the capacitance
  limit (``_69520_/Y``, 29.0 fF against 23.04).
- slack: setup -214.5 ps at SS in func (821 endpoints, section store select
  into ``u_release.ur_section``), -79.1 ps at TT and -31.7 ps at FF (both
  ``desc_valid`` into ``u_release.hold_valid``); hold -58.2 ps at SS, -66.3
  ps at TT and -74.9 ps at FF (4,945 endpoints at FF, ``section_count`` into
  the store's entries), the same in shift.
- clocks: port skew 102.3 ps at SS against 45.2 ps (799 of 1,522 port
  registers over; ``u_release.hold_valid`` at 719.1 ps against a mean of
  821.4 ps), 90.5 ps at TT and 83.1 ps at FF; clock slew 162.9 ps at TT
  against 60 ps on 690 of 19,199 pins, the worst on a section store entry.
- ir: static drop 2.49% on VDD (17.5 mV, at ``u_bank3``) and 2.75% on VSS
  (19.2 mV, at ``u_bank6``) against 2%, with the bump array's 565 and 550
  source points; this is new, and not yet traced to the straps over the
  partitions or to the bump pitch.

The run ended after 3 h 27 min (12,394 s for its routing check)::

   SIGNOFF FAIL fhtx (not signed off): 17 passed; failed: parasitics, sdc, constrained, exceptions, record; open: routing, ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

- routing: 35 of the router's rules broken, most in the spine, among them
  end-of-line keep-out on M2 (4,014), M4 (1,892) and M3 (737), cut spacing
  on V3 (513) and V4 (372) and cut shorts on V2 to V5 (81).
- levels: ``grid_bank: build/signoff/grid_bank/report.json says PASS, but
  changed since: rtl/gather.sv``. The partition's passing report predates the
  lane merge's new order (commit 4bcbe5d), so its whole run is to be
  repeated.
- goals passed; record wrote 38 figures to runs/signoff.csv, the top's first
  rows there.

The FAILs are the pending rows under which nothing failed any more
(parasitics, sdc, constrained, exceptions, record); those rows are removed,
and the others stand in signoff/pending with these figures. A whole run of
the top takes three and a half hours at 8 jobs and 25 GB at its peak, so
the next one starts first in a session, with nothing large beside it.
