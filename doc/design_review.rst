Design review
=============

The plan was reviewed against the requirements before design work began, in
readings that each looked for one kind of failure: in normal operation, at
limits, errors and mode changes, and against the budgets. A second reading of
the plan added cases S1 to S4, a review of the first full implementation
added R12 to R21, and a review of the revised floorplan and budgets added F1
to F9. Each row gives the failing case, its severity,
the fix in the specification and the test or run that covers it. The status
column says whether that test or run has passed on the design as it stands,
and names the run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Eight lane-buffer entries cover a credit loop of 10 to 13 cycles at
       only 0.80 PRB a cycle against the 0.865 that a 37-byte framer needs,
       so a symbol takes about 1,500 cycles.
     - serious
     - 12 entries a lane (0.865 x 13 = 11.2).
     - bench run ``workload`` (``symbol_cycles`` at most 1,400, no gap inside
       a 12-bit packet while the link is ready)
     - passed, bench at cf02ae5
   * - R2
     - A fabric reset clears a toggle handshake and the core loads defaults in
       mid-traffic; after a core reset alone the fabric reads back stale
       values.
     - serious
     - Configuration in the core domain, four-phase handshake whose request
       flag is the only fabric register with a reset, ERROR for core
       registers during a core reset.
     - bench runs ``core_reset`` and ``fabric_reset``
     - passed, bench at cf02ae5
   * - R3
     - A stalled link fills a shared queue, holds ``desc_ready`` low and stops
       the other link; its queued sections later go out with overwritten
       data.
     - serious
     - Queues per radio unit and link in a shared store, ``desc_ready`` low
       only for a full store or queue, overwritten sections dropped at
       release.
     - bench run ``stall``
     - passed, bench at cf02ae5
   * - R4
     - Start 200 with count 100 reads the next layer; count 0 announces 273
       PRBs without data; counts of 256 to 272 do not fit ``numPrbu``.
     - serious
     - Accept 1 to 255 PRBs, or 273 from PRB 0 as ``numPrbu`` 0, ending by
       PRB 272; drop and count the rest.
     - bench run ``limits``
     - passed, bench at cf02ae5
   * - R5
     - Asynchronous resets in the top either lose their reset in the scan swap
       or stay out of the chains.
     - serious
     - Synchronous resets in both levels and domains; only the two reset
       synchronizers keep the asynchronous cell, outside the chains.
     - scan shift simulation, equivalence after the scan swap, four-state
       reset simulation
     - passed: partition (its four chains shift in ``make grid_bank-scan``,
       and sign-off's equivalence of the final netlist passes); the reset
       simulation passes at 056be45; the top's 40 chains (its own eight and
       the partitions' 32) all shift on run 9's netlist with its hold delay
       cells, written from the global-routed database, whose logic routing
       does not change, and sign-off's equivalence passes on that netlist
       (runs/fhtx-route.rst); on run 11's netlist after the tree step, with
       the lane merge reordered, all 40 chains shift and equivalence passes
       again (runs/fhtx-route-11.rst); on run 11's routed netlist all 40
       chains shift and sign-off's equivalence passes (runs/fhtx-route-11.rst,
       Sign-off and measurements)
   * - R6
     - The cut just east of the elbow carries about 1,600 nets against 1,603
       tracks.
     - serious
     - Lane registers, lane buffers and framers together under the notch east
       of the elbow; about 1,020 nets on the busiest cut.
     - global route of the top without overflow, congestion map in runs/
     - open: with the first 42 um spine the top overflowed by 371,573, and
       with the 80 um spine of the specification's Floorplan by 4,985 (runs
       5 and 6, before the clock tree); run 9, with the RTL of 056be45, its
       balanced tree and 19,965 hold cells, overflowed by 25,994, most of it
       in the spine west of the notch and at the bottom partitions' pins
       (runs/fhtx-route.rst, congestion map ``runs/fhtx_congestion_run9.png``).
       There the lane merge ran in bank order and crossed the cut west of
       the elbow twice (2,873 nets after placement); in floorplan order
       (run 11, runs/fhtx-route-11.rst) the cut carries 2,279 and the tree's
       global route overflows by 4,174, 3,360 of it in 19 scan and clock
       nets over the partitions and 584 in the spine and central channel; after repair
       and a second route, 3,824 (congestion map ``runs/fhtx_congestion.png``);
       run 12, with the clock balance corrected, 5,503 (runs/fhtx-route-12.rst).
       Run 11's detailed route, bounded to two iterations, left 17,326
       violations, 90% of the router's markers in the spine; a further
       iteration on its wires left 15,938. Runs 13 and 13b (tree balanced
       again on the global route; the clock on M6 and M7) overflowed by
       4,561 and 6,282 (runs/fhtx-route-13.rst)
   * - R7
     - With one release per section, the C-plane message leads its U-plane by
       at most 1.27 us, far less than the radio unit's C-plane advance.
     - serious
     - Two advances per radio unit; the section stays queued between its
       C-plane and U-plane releases.
     - bench runs ``cplane`` and ``store``
     - passed, bench at cf02ae5
   * - R8
     - The kit's SRAM model ORs writes into old data and reads X while
       disabled, so benches that pass the ring's wrap fail.
     - minor
     - A project model of the macro that overwrites.
     - bench run ``workload`` writes more than 4,096 PRBs
     - passed, bench at cf02ae5
   * - R9
     - A descriptor in the first cycle after a core reset is extended with a
       stale ``sym_time`` and lands 2,048 slots off.
     - minor
     - ``desc_ready`` stays low until the first strobe has been converted.
     - bench run ``core_reset``
     - passed, bench at cf02ae5
   * - R10
     - The crossing figures assumed 300 um and 15 ps per 50 um; the farthest
       pins are 400 um away at 25 to 30 ps per 50 um.
     - minor
     - Figures corrected: about 650 ps for the worst return path.
     - flat timing with extracted parasitics, per-bank table
     - open: on run 11's routed top and the routed partition, flat at SS
       with extracted parasitics (``make measure-flat``), the table
       ``runs/fhtx_handoff.rst`` gives 44 to 390 um from the partitions'
       return pins to the lane registers and return setup slack from -157.0
       ps (bank 4) to -7.6 ps (bank 6); requests have +318 to +509 ps
   * - R11
     - At 8 and 9-bit mantissas one PRB a cycle fills less than a beat, so
       ``tvalid`` falls inside packets.
     - minor
     - The interface document states the gaps; throughput is met.
     - bench runs ``width8`` and ``width9`` report the gaps
     - passed, bench at cf02ae5
   * - E1
     - The 320 ps output budget counted from the clock pin leaves the link
       outputs 480 ps late.
     - not a fault
     - Port budgets count from the mean clock arrival at the top's registers,
       so the outputs keep 557 ps.
     - the top's port paths at SS in sign-off, port-register skew
     - open
   * - R12
     - The die, 590.65 x 459.54 um (1.285:1) with a notch of 41.3% of its
       height, is not the L of the requirements, and the floorplan check no
       longer held the aspect and notch height.
     - serious
     - Outline derived again at 1.4:1 with the 40% x 45% notch: 686.45 x
       490.32 um, notch 274.59 x 220.59 um (specification, Floorplan). The
       check's aspect and notch-height items are restored.
     - floorplan check; sign-off goal ``die_area_um2``
     - open: the restored items fail on run 11's placed database (1.285 and
       41.3%) and pass on run 15's placement and global route (73 items,
       336,579 um2); the sign-off goal has not yet been judged by a whole
       top run on the new outline
   * - R13
     - Run 11's extracted ``clk`` arrivals spread over 262.4 ps, port skew
       102.3 ps against 45.2, clock slew 162.9 ps against 60; the balance was
       made on placement estimates and lost at every later route.
     - serious
     - Clock gates cloned by location, tree routed on M6 and M7 with the
       trunk's non-default rule, balance after the tree (specification,
       Clocking); the ECO stage balances it again on the detailed route's
       extraction. Routing the tree first is not built.
     - ``make measure-clocks`` on the routed database; sign-off ``clocks``
     - open: run 16's balance put 2,414 groups within 38.4 ps at SS on
       placement estimates, and they spread over 138 ps on its global route;
       trial 16c found the route's setup repair swapping balancing buffers to
       SLVT, and the tree's buffers are now kept out of the repairs (trial
       16d: 86 ps on the route). The worst setup paths are clock gate enables
       fed by inputs (runs/fhtx-route-16.rst). Run 21's final database
       reads 133.6 ps across both levels and port register skew 63.7 ps
       (runs/fhtx-route-21.rst). Run 22's extraction puts the groups at 796
       to 919 ps, against 882 to 931 ps on the estimate (17.4 ps of scatter
       a group), with 123.9 ps across both levels, and its worst setup path
       loses 122 ps to that spread. The balance on the detailed route's
       extraction is not yet built (runs/fhtx-route-22.rst). Run 23's final database without the ECO stage reads 109.6 ps
       across both levels; its worst setup path's clocks part at the tree's
       root, and the derates on the separate branches cost it about 60 ps
       beside 28 ps of nominal skew (runs/fhtx-route-23.rst). Run 24's
       final database, after the ECO stage's whole route, reads 189.7 ps
       across both levels, with the partitions' registers alone spread
       from 784.2 to 911.3 ps (runs/fhtx-route-24.rst). Run 24c's ECO
       stage balances the tree on the detailed route's extraction (574
       buffers) and its final database reads 118.9 ps, with ``u_bank0``'s
       pin 94 ps ahead of every other group; sign-off's port register skew
       passes there (26.8 ps at SS) (runs/fhtx-route-24.rst)
   * - R14
     - 26,592 of the top's 94,672 cells are hold delay cells (run 11), and
       every partition input carries delay cells because its minimum input
       budget is 0.
     - serious
     - Minimum input delay of 30 ps at every partition input, the top's
       fastest launch at FF (specification, Partition budgets); chains
       restitched by clock group after the tree.
     - hold at FF in sign-off and flat timing; hold cell count in the runs
       table
     - open: run 21 holds 4,878 hold delay cells after its global route,
       5.8% of 84,015 standard cells (run 16: 9.1%), with hold met there
       (+4.2 ps); its final database (ECO stage at 6ed7471) holds 5,123,
       6.1% of 84,268, and sign-off reads hold -3.7 ps at SS and -2.4 ps
       at FF, flat timing -18.1 ps at SS and -6.4 ps at FF
       (runs/fhtx-route-21.rst). Run 23's final database without the ECO stage holds 4,282, 4.6%
       of 93,079, and reads hold -15.4 ps at FF on 83 scan inputs, which
       the ECO stage's hold repair has not yet seen (runs/fhtx-route-23.rst).
       Run 24's final database, with the ECO stage, holds 4,831, 4.5% of
       106,899, and sign-off reads hold -4.3 ps at FF on 4 endpoints
       (runs/fhtx-route-24.rst). Run 24c's holds 5,607, 5.2% of 108,463,
       and flat timing reads hold -13.6 ps at FF on scan inputs
       (runs/fhtx-route-24.rst)
   * - R15
     - The partition is timed with a BUFx4 at each pin, but the top drove
       bank 4's write inputs through 112.5 fF into a delay cell, 872 ps
       together; flat setup read -469 ps though each level met its budget.
     - serious
     - A 60 ps maximum transition at every partition input, in the
       partition's constraints and its views' Liberty, so the top's repair
       and sign-off hold it (specification, Partition budgets).
     - per-bank table at SS with flat extracted parasitics; hold at FF
     - open: the write broadcast is built as repeated trunks with a buffer
       beside each partition pin (``broadcast.tcl``); run 16's write data
       left the worst endpoints on the global route, whose worst is -89.0 ps
       on clock gate enables (runs/fhtx-route-16.rst); not yet extracted
   * - R16
     - Run 11's global route overflowed by 3,824, 3,360 of it on 19 scan and
       clock nets taken across partitions; two detailed-route iterations left
       17,326 violations, and the LVS shorts and DRC misses follow from them.
     - serious
     - No top net crosses a partition except on M7; south pins' buffers at
       their channels' mouths; lane group in the elbow; channels blocked for
       global placement (specification, Floorplan).
     - floorplan check item ``crossings`` on the global and detailed routes
       (it finds 6 nets on run 11's routed database); overflow and DRC count
       in the runs table; sign-off routing, drc and lvs
     - open: run 21's global route has no overflow; its detailed route
       left 70 violations after ten iterations (run 17: 37 after twelve),
       and its ECO stage's route 205; on the final database sign-off's lvs
       finds 11 shorts and its drc one rule beyond the stock blocks'
       (M4.S.2, 2 markers) (runs/fhtx-route-21.rst). Run 22's detailed
       route left 96, every one on M3 against the supply's seven-cut via
       stacks under the M7 landings, and lvs finds 2 shorts there
       (runs/fhtx-route-22.rst). Run 23's left 135, 114 of them against the same stacks, and
       lvs again finds 2 shorts, one joining VDD to VSS
       (runs/fhtx-route-23.rst). Run 24, with three-cut stacks, left 88
       after the detailed route and 1 after the ECO stage's whole route, a
       VDD short that lvs finds too; its drc finds one rule beyond the
       stock blocks' (M3.S.6, 1 marker) (runs/fhtx-route-24.rst). Run
       24c's ECO stage routes the whole block again from a new global route
       and ends without violations at its iteration 13
       (runs/fhtx-route-24.rst)
   * - R17
     - The top's static drop is 2.49% on VDD and 2.75% on VSS against 2%
       (run 11).
     - serious
     - M8 and M9 mesh at half its pitch, 10.8 um, with the bump columns on
       every second strap pair (specification, Power).
     - sign-off ``ir``
     - open: on run 23's detailed route, finished without the ECO stage,
       VDD reads 1.47% and VSS 1.27% against 2% (runs/fhtx-route-23.rst);
       run 22's read VSS 2.08%, and so does run 24's final database with
       the three-cut stacks of the M2 to M7 connection (VDD 1.79%), and
       run 24c's (runs/fhtx-route-24.rst)
   * - R18
     - 788 pins over the 320 ps slew limit at SS after extraction; the store's
       write data runs from one BUFx10 to 64 entries over 47 fF.
     - moderate
     - Buffer trees by location for the store's data and enables; slew and
       capacitance repaired on the routed database's extraction as a
       scripted stage.
     - sign-off ``electrical``
     - open: the ECO stage repairs slew on the routed extraction. On run
       22's detailed route without it, 1 pin is over at SS (326 ps against
       320) and 11 of 13 items pass (runs/fhtx-route-22.rst). On run 23's without it, 128 pins are over at SS, worst 489 ps
       (runs/fhtx-route-23.rst). On run 24's final database, with the
       stage, 190 are over at SS, worst 1.16 ns, behind 107 HB1xp67
       repeaters that the stage's first repair took because the fill step
       that runs it sets no dont-use list; fe9d7e9 sets it
       (runs/fhtx-route-24.rst). On run 24c's, whose stage repairs with
       estimates for the nets it creates, 12 are over at SS, worst 372.2
       ps, on nets whose wires grew in the stage's whole route
       (runs/fhtx-route-24.rst)
   * - R19
     - The top's synthesis was chosen to stay under the old size limit.
     - moderate
     - Planned sizes corrected in the limits (the top 108,000 cells, the
       partition 26,000); the top stays flat for the floorplan's reasons
       (specification, RTL freeze).
     - sign-off ``size``
     - passed: 53,648 cells against 108,000 (synthesis of run 11's RTL)
   * - R20
     - A core reset shorter than one ``clk`` period can give bank 0 a
       spurious write credit, and the interface gives no minimum width.
     - moderate
     - Minimum assertion of each reset in its clock's cycles, stated in the
       interface specification, Resets: ``rst_n`` 6 ``clk`` cycles, because
       the fabric side sees a core reset two ``hclk`` periods late, and
       ``hresetn`` 2 ``hclk`` cycles.
     - bench run ``core_reset``, marks ``minimum_core_reset`` and
       ``minimum_fabric_reset``: each reset at exactly its minimum width in
       mid-traffic, with the ports checked during it and after it; four
       mutants of the resets' handling that pass the earlier bench fail it
     - passed, bench at d4a57c9 (16 of 16)
   * - R21
     - Run 11 was routed with an iteration bound given on make's command
       line and from an older flow, so the README's figures do not follow
       from the committed files.
     - moderate
     - Every figure that the README or the per-bank table carries comes from
       committed settings that ``make`` rebuilds.
     - ``make signoff`` from a clean checkout
     - open: run 25, from a clean checkout of fb9dccd, passes the global
       route step (at 6bd0db2 it stopped there with GRT-0183) and
       the detailed route (76 violations after index 9), and was
       stopped in the ECO stage at the landing; run 26, on a second
       machine from clean checkouts of 1c7fd6d and 42bb44f, passes the
       partition's sign-off steps and the global route step and was
       stopped in the detailed route; the top's sign-off has not run
   * - F1
     - A 16 um bump pad drawn on M9 over a strap pair covers both nets'
       straps and shorts VDD to VSS.
     - serious
     - The bumps and pads lie above M9, outside the block, each with vias
       only to its own net's straps (specification, Power).
     - sign-off ``grid`` and ``ir`` with the generated feed points
     - fixed in the specification; the feed points are those vias' landings
   * - F2
     - With the lane registers at the elbow's south end, north of the spine,
       bank 0's farthest return pin is about 454 um away, past the 400 um in
       the top's 600 ps share.
     - moderate
     - Lane registers in the spine at the elbow's west edge, halfway up; the
       farthest return pins are 398 um away (specification, Floorplan).
     - floorplan check item ``lane registers``; per-bank table at SS
     - open: the table is not yet measured on the new outline
   * - F3
     - The 30 ps minimum input delay was derived from an LVT launch, though
       SLVT flip-flops may launch, and left 6 ps for the clock spread.
     - moderate
     - Derived from the SLVT launch (31.5 ps at FF with derate); the spread
       between the top's launch and the partition's mean arrival is the
       top's to repair, from the views' hold constraints (specification,
       Partition budgets).
     - hold at FF in sign-off at both levels and in flat timing
     - open
   * - F4
     - The clock balance delayed only groups before the 95th percentile, so
       a later group, usually a partition, set the skew unchecked.
     - moderate
     - Balance to the latest group (specification, Clocking).
     - ``make measure-clocks``; sign-off ``clocks``
     - open
   * - F5
     - 242 south pins in the 10.8 um channel fit no single layer, and the
       plan named none.
     - moderate
     - Every second track of M3, M5 and M7, 346 slots (specification,
       Floorplan).
     - floorplan check items ``pins south`` and ``pin layers``
     - passed on run 14a's placement
   * - F6
     - The outline and the lane merge changed after the RTL freeze of
       056be45, and the freeze text said no run called for a change.
     - moderate
     - Freeze restated at 4bcbe5d with the new outline (specification, RTL
       freeze).
     - none; a statement of the specification
     - fixed
   * - F7
     - Halving the mesh's pitch meets 2% only if little of run 11's drop lies
       in the landings, vias and rails, which was not split.
     - minor
     - The drop's split by layer is listed as not yet made (specification,
       Power).
     - sign-off ``ir``
     - open
   * - F8
     - The partitions' edges lie off the top's row grid (183.69 um is 680.33
       rows).
     - minor
     - None: a partition is a hard macro with its own rails and its supply
       pins on M6, and the top's rows end at its halo.
     - sign-off ``placement`` and ``grid``
     - not a fault
   * - F9
     - The 8 um placement strip along the south edge is wider than the 6 um
       margin below the partitions.
     - minor
     - The strip applies inside the channels and margins; the partitions'
       halos keep cells out below them (specification, Floorplan).
     - floorplan check item ``keep-out``
     - passed on run 14a's placement
   * - S1
     - A section that passed the age check at release stalls on its link; the
       precoder overwrites its unread slots, and the next symbol's layer 7
       goes out under the section's header.
     - serious
     - Every PRB is classified against the write frontier before its read;
       an overwritten PRB is sent as zeros and the section counted.
     - bench run ``stall``
     - passed, bench at cf02ae5
   * - S2
     - U-plane reads begin by time alone and read layer 7 before the precoder
       has written it, sending the previous symbol's data.
     - serious
     - The walker waits for each PRB to be written; a section still waiting
       when its symbol starts is dropped or zero-filled and counted.
     - bench run ``late_write``
     - passed, bench at cf02ae5
   * - S3
     - A stalled link fills its queue, the held descriptor blocks the single
       port, and the other link falls silent.
     - serious
     - A link that moves no beat for a whole symbol is declared down; its
       sections are flushed and new ones discarded, all counted, until it
       moves again.
     - bench run ``stall``
     - passed, bench at cf02ae5
   * - S4
     - With eight entries a queue, one radio unit with eight layers cannot
       queue more than one symbol, so a C-plane advance of more than one
       symbol beyond the U-plane advance makes every C-plane message late.
     - serious
     - The gap between the advances is limited to three symbols and each
       queue may hold 32 sections of the 64-entry store.
     - bench run ``store``: 32 sections a queue, every C-plane message on
       the link within 256 cycles of its release
     - passed, bench at cf02ae5
