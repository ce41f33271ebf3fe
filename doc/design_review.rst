Design review
=============

The plan was reviewed against the requirements before design work began, in
readings that each looked for one kind of failure: in normal operation, at
limits, errors and mode changes, and against the budgets. A second reading of
the plan added cases S1 to S4. Each row gives the failing case, its severity,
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
