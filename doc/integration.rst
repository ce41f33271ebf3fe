Integration
===========

``fhtx`` is the fronthaul downlink transmit engine, delivered as one hard
block in ASAP7. It takes the precoder's resource grid on its west edge and
section descriptors, symbol time and register accesses on its south edge. It
sends O-RAN split 7.2x U-plane and C-plane messages on two 256-bit
AXI4-Stream links to the fronthaul MAC, which is placed in the northeast
notch of the block. The core clock ``clk`` runs at 1,105.92 MHz and the fabric
clock ``hclk`` at 400 MHz. The eight ``grid_bank`` partitions are placed
inside the block and need no placement at chip level. Ports, registers and
their behaviour are specified in the interface specification.

The block is not signed off. The latest routed database is run 24c's, on
the RTL of commit 8287eeb and the required outline of 686.45 x 490.32 um:
run 24's detailed route, taken by the committed flow's ECO stage (commit
2c18ac3) to a final database. Figures of run 24c describe that database.
The top's whole sign-off, the project's own measurements (``make
measure``) and the scan shift simulation ran on it.

.. list-table:: Results on run 24c's final database
   :header-rows: 1

   * - Check
     - Target
     - Run 24c
     - Made by
   * - detailed route
     - no violations
     - none, passes
     - the ECO stage's route
   * - LVS
     - clean
     - clean, passes
     - sign-off, lvs
   * - DRC
     - no rule beyond a stock block's
     - none beyond, passes
     - sign-off, drc
   * - setup
     - met
     - -67.6 ps at SS (735 of 46,353 endpoints), met at TT and FF, open
     - sign-off, slack
   * - hold
     - met
     - -5.6 ps at SS, -8.4 ps at TT, -13.6 ps at FF (29 endpoints, scan
       inputs), open
     - sign-off, slack
   * - slew
     - at most 320 ps
     - 12 pins over at SS, worst 372.2 ps, open
     - sign-off, electrical
   * - ``clk`` skew at the port registers
     - at most 45.2 ps
     - passes at SS, TT and FF
     - sign-off, clocks
   * - ``clk`` skew across both levels
     - at most 45 ps
     - 118.9 ps among 41,776 registers, open
     - ``make measure``
   * - flat timing at SS
     - met
     - setup -76.0 ps (TNS -14,656.9 ps), hold -5.6 ps, open
     - ``make measure``
   * - flat timing at FF
     - met
     - setup +104.6 ps, hold -13.6 ps (TNS -115.0 ps), open
     - ``make measure``
   * - per-bank return paths
     - met at SS
     - ``u_bank4`` -76.0 ps and ``u_bank5`` -40.7 ps, open
     - ``make measure``
   * - static drop
     - at most 2% in the top
     - VSS 2.08% (14.6 mV), open; VDD passes
     - sign-off, ir
   * - SLVT share
     - at most 32% at each level
     - 10.10% of 108,463 standard cells, 19.47% in the partition, passes
     - ``make measure``
   * - utilization
     - at most 70%
     - 52.7% of the core, 56.5% in the partition, passes
     - ``make measure``
   * - scan shift
     - every chain
     - 40 of 40 chains, passes
     - ``make fhtx-scan``

Sign-off's size, structure, equiv, rtl, crossings, gatesim, placement, grid,
power, macros, parasitics, corners, sdc, constrained and exceptions checks
pass on the same database, and so do lock, design, bench, coverage and
mutants. The antenna check does not apply, because the kit has no antenna
rules.

Outline
-------

The block is an L. Its database is the bounding box, with the notch blocked
inside it. Coordinates are in microns from the southwest corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 686.45 x 490.32 um (336,579 um2, a ratio of 1.400)
   * - notch
     - 274.59 x 220.59 um, from (411.86, 269.73) to the northeast corner
       (686.45, 490.32)
   * - core
     - four rows (1.08 um) inside the die on all sides

The notch carries a hard placement blockage and a routing obstruction on
each routing layer. The rows end at the west edge of the notch, and so does
the row just below it. No instance, row or supply shape lies in the notch,
which the floorplan check of the block holds.

``make views`` writes the hand-off views: GDS, abstract LEF, Liberty at SS, TT
and FF, netlist, SPEF and SDC. The abstract is written with its obstructions
bloated, so it obstructs each occupied layer over the whole bounding box, the
notch included. A chip floorplan that places the MAC in the notch must allow
the MAC to overlap the abstract there. ``make views`` has not yet been run
for the top on a final database on the required outline (runs 21 to 24), so
no view of the block on that outline is delivered yet.

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - Top level
     - Partitions
   * - M1, M2
     - supply rails, cell pins, signals on M2
     - signals, supply grid
   * - M3 to M6
     - signals, clock tree on M4 to M6
     - signals, supply grid, supply pins on M6
   * - M7
     - signals, clock tree, supply landings (0.544 um at a 10.8 um pitch)
     - not used
   * - M8, M9
     - supply mesh, supply pins and bumps on M9
     - not used

A top-level net crosses a partition only vertically on M7. No layer is left
free for chip-level routing over the block.

Supply
------

The block has one supply domain with the nets VDD and VSS. Its supply pins
are the M9 straps of its mesh. The M8 and M9 straps are 1.6 um wide and stand
in VDD and VSS pairs 0.8 um apart, one pair every 10.8 um.

The block is fed from 16 um square bumps in a checkerboard turned by 45
degrees. The bumps and their pads lie above M9, and each connects through its
own vias only to its own net's M9 straps beneath it. The bump columns stand on every second M9 strap pair, 21.6 um
apart, and alternate between VDD and VSS. Along a column the bumps are
43.2 um apart, and neighbouring columns are offset by half that, so each net
has a 43.2 um square grid and the nearest bumps of opposite nets are 30.5 um
apart. Pads that would reach past the die or into the notch are left out.
Each bump feeds its own net's strap at five points over the 16 um that its
pad covers. ``make fhtx-bumps`` generates the array from a routed database.
The committed array (``signoff/fhtx_power.toml``) holds 135 VDD and 125 VSS
bumps. It was generated from run 17's final database on the required outline,
and ``make fhtx-bumps`` on the final databases of runs 21, 24 and 24c gave
the same file.

The static drop limit of 3% is shared between the levels because their drops
add. Sign-off's power check passes on run 24c's final database. Each partition is at 50.64 mW
(partition sign-off run). These are estimates, since their activity comes
from a simulation without cell delays and each SRAM is taken at 5 mW. The
drop figures rest on them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the drop
     - Last figure
     - Source
   * - partition
     - 1%
     - 0.61% on VDD and 0.48% on VSS
     - partition sign-off run at 7021e36, SIGNOFF PASS
   * - top, mesh at a 10.8 um pitch
     - 2%
     - 2.08% on VSS (over, open), VDD passes (1.79% on run 24), with
       three-cut stacks from M2 to M7; run 23's seven-cut stacks read 1.47%
       and 1.27%
     - sign-off's ir check on run 24c's final database

Pins and port timing
--------------------

Inputs are sampled on the rising edge of their clock and outputs are driven
from registers; ``gw_ready``, ``desc_ready`` and ``hreadyout`` are in addition
gated by their domain's synchronized reset (see Resets in the interface
specification). The budgets below are the external delays that the
constraints assume, in ps, counted from the mean clock arrival at the
registers of the block (see Clocks). All minimum delays are 0. Inputs are
timed as driven by a ``BUFx4_ASAP7_75t_L`` and outputs as loaded by 5 fF. In
the shift mode both clocks run at 100 MHz, and the functional and scan ports
have 4,000 ps of the 10,000 ps period, in and out, against their clock.

The grid write port is on the west edge (x 0), on M4, between y 190.69 and
299.63 um, at the height of the spine. The links are on the west edge of the
notch (x 411.86 um), on M4 and M6, between y 271.73 and 488.32 um, with
``tx0`` nearer the spine. The south edge of the notch carries no pins.

.. list-table:: West edge and notch edge
   :header-rows: 1

   * - Ports
     - Clock
     - Functional budget (ps)
   * - ``gw_valid``, ``gw_slot[11:0]``, ``gw_data[383:0]`` in, ``gw_ready``
       out
     - ``clk``
     - 360
   * - ``tx0_tdata[255:0]``, ``tx0_tkeep[31:0]``, ``tx0_tlast``,
       ``tx0_tvalid`` out, ``tx0_tready`` in, and the same of ``tx1``
     - ``clk``
     - 320

The south group is in the 10.8 um channel between ``u_bank2`` and
``u_bank3``, from x 348.87 to 359.67 um, on M3, M5 and M7. The AHB-Lite slave
decodes ``haddr[11:2]`` and ``htrans[1]`` only. The resets are timed as paths
from the pin to their synchronizer, without a hold check, and take at most
10,000 ps in the shift mode.

.. list-table:: South edge, central channel
   :header-rows: 1

   * - Ports
     - Clock
     - Functional budget (ps)
   * - ``desc_valid``, ``desc_data[63:0]`` in, ``desc_ready`` out
     - ``clk``
     - 490
   * - ``sym_strobe``, ``sym_time[31:0]`` in
     - ``clk``
     - 450
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in, ``hreadyout``,
       ``hresp``, ``hrdata[31:0]`` out
     - ``hclk``
     - 1,125
   * - ``scan_en``, ``scan_in[38:32]``, ``scan_in[15:12]`` in,
       ``scan_out[38:32]``, ``scan_out[15:12]`` out
     - ``clk``
     - 361.7 (40% of the period)
   * - ``scan_in[39]`` in, ``scan_out[39]`` out
     - ``hclk``
     - 1,000 (40% of the period)
   * - ``rst_n`` in
     - asynchronous
     - at most 904.2
   * - ``hresetn`` in
     - asynchronous
     - at most 2,500
   * - ``clk``, ``hclk`` in
     - 
     - see Clocks

The other partitions' scan ports leave on the south edge, on M3 and M5,
through the margin or channel west of their column. They take the budgets of
the ``clk`` scan ports above.

.. list-table:: South edge, partition scan ports
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Gap
   * - 0 to 3 (``u_bank0``), 20 to 23 (``u_bank5``)
     - west margin, x 0 to 6 um
   * - 4 to 7 (``u_bank1``), 24 to 27 (``u_bank6``)
     - x 113.09 to 123.89 um
   * - 8 to 11 (``u_bank2``), 28 to 31 (``u_bank7``)
     - x 230.98 to 241.78 um
   * - 12 to 15 (``u_bank3``)
     - central channel, with the south group
   * - 16 to 19 (``u_bank4``)
     - x 466.76 to 477.56 um

On run 24c's final database the worst setup path at SS runs inside the
block, from ``u_bank4``'s return pins to the gather's lane registers through
a select net of high fanout (-67.6 ps, sign-off's slack check). Two outputs
miss their budget at SS on their paths from the core reset's synchronizer,
``gw_ready`` by 8.9 ps and ``desc_ready`` by 2.8 ps; every other port meets
its budget.

Clocks
------

Both clocks enter in the south group, which puts the root of ``clk`` at the
middle of the spine. Each partition has a tree from its ``clk`` pin. The top
level balances its registers against each partition pin plus the insertion
delay that the partition view reports. ``hclk`` reaches only the
AHB-Lite slave and the fabric reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Item
     - ``clk``
     - ``hclk``
   * - functional period
     - 904.2 ps (1,105.92 MHz)
     - 2,500 ps (400 MHz)
   * - uncertainty, functional
     - 27 ps setup, 8 ps hold
     - 75 ps
   * - shift period and uncertainty
     - 10,000 ps, 27 ps setup, 8 ps hold
     - 10,000 ps, 27 ps setup, 8 ps hold

Both modes derate cells and nets by 5%, early and late. The clocks are
asynchronous. They meet only in the AHB-Lite slave, through
two-stage synchronizers on the handshake flags and through registers that the
handshake holds still. Each crossing is bounded by one ``clk`` period
(904.2 ps) in both directions and has no hold check.

Figures of run 24c are measured on its final database (RTL of commit
8287eeb) with extracted parasitics. The latest arrival is
given as the insertion delay.

.. list-table:: Clock arrival
   :header-rows: 1

   * - Sinks
     - SS
     - TT and FF
   * - ``clk`` pin to the registers of both levels
     - latest 957.5 ps among 41,776 registers (run 24c, ``make measure``)
     - not measured on run 24c
   * - ``clk`` pin to the port registers, mean
     - 864.5 ps (run 24c, sign-off's clocks check)
     - 645.7 ps at TT, 519.9 ps at FF (run 24c, sign-off's clocks check)
   * - partition ``clk`` pin to its registers
     - mean 240.7 ps (partition sign-off run), latest 281.2 ps, skew 30.6 ps
       among 2,599 registers (``make measure``)
     - not measured
   * - ``hclk`` pin to its registers
     - latest 224.8 ps, skew 87.4 ps among 82 registers (run 24c, ``make
       measure``)
     - not measured on run 24c
   * - ``clk`` skew across both levels, target 45 ps
     - 118.9 ps (run 24c, ``make measure``); the top's registers spread
       from 891.5 to 946.3 ps and the partitions' from 838.6 (``u_bank0``)
       to 957.5 ps
     - not measured on run 24c
   * - ``clk`` skew at the port registers, target 45.2 ps
     - 26.8 ps, none of 1,521 port registers over, farthest
       ``u_release.hold[42]`` (run 24c, sign-off's clocks check)
     - 16.8 ps at TT, 23.0 ps at FF, none over (run 24c)

The port budgets count from the mean clock arrival at the registers of the
block, not from the ``clk`` pin. A chip-level tree must therefore clock the
registers on the far side of each port at that mean, 864.5 ps at SS on run
24c's final database (sign-off's clocks check). The Liberty views are written from the
routed database with its extracted parasitics, so they carry the insertion
delay of the block at each corner. The tree is balanced after it is built, on
estimated wires, and again by the ECO stage on the detailed route's
extraction, before the block is routed once more. On run 24c's final
database the spread across both levels is 118.9 ps, above the target,
mainly because ``u_bank0``'s pin is about 94 ps ahead of every other
group.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each
is active low, asserted asynchronously and released through a two-stage
``reset_sync`` in its domain. Only those two synchronizers are reset
asynchronously. All other flip-flops are reset synchronously, so each clock
must run while its reset is asserted. The reset of the partitions is the
synchronized core reset of the top, registered once more inside each partition, so the
partitions leave reset one cycle after the top. In the shift mode ``scan_en``
holds both synchronizers released.

The two resets are independent. The interface specification gives the effect
of each alone and states no order between them. A core reset alone returns
every register to its default and empties the grid's occupancy record, the
section store, the lane buffers and the framers. The grid's contents are kept
but count as not written. A fabric reset alone changes nothing in the core
domain.

.. list-table:: Ports during and after each reset
   :header-rows: 1

   * - Port
     - During a core reset
     - First cycle after it
     - During a fabric reset
     - First cycle after it
   * - ``gw_ready``
     - 0
     - 0; rises at the fourth ``clk`` edge after the first edge that
       samples ``rst_n`` high, once the partitions are out of reset
     - unchanged
     - unchanged
   * - ``desc_ready``
     - 0
     - 0 until the first strobe is converted (about 40 cycles after it), and
       in any case for the first 80 cycles
     - unchanged
     - unchanged
   * - ``tx0_tvalid``, ``tx1_tvalid``
     - 0, and a packet in progress is cut off
     - 0
     - unchanged
     - unchanged
   * - ``hreadyout``, ``hresp``
     - not affected, but accesses to core registers end with ERROR
     - unchanged, with OKAY from core registers within 6 ``hclk`` cycles of
       ``rst_n`` rising
     - 0 and 0
     - 0 and 0, ``hreadyout`` rising at the third ``hclk`` edge after
       ``hresetn`` rises
   * - ``hrdata``
     - unchanged
     - unchanged
     - 0
     - 0

Holding ``hreadyout`` low in a fabric reset departs from the AHB-Lite
recommendation. A master that starts a transfer in the first cycle after the
reset waits two cycles for it.

Minimum assertion width
~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 6 ``clk`` cycles and ``hresetn`` for
at least 2 ``hclk`` cycles, as the interface specification, Resets, states. A
shorter pulse is outside the specification. The bench applies both at exactly
that width in mid-traffic (its ``core_reset`` run).

Test
----

Scan is mux-D. After synthesis all flip-flops except those of the two reset
synchronizers are swapped to its ASAP7 scan twin (SDFH, whose output is
inverted), and the chains are stitched by location, each in one clock domain.
The top's chains are stitched again once its tree is built, so that the
registers of one leaf clock net follow each other; a chain's order is
therefore known only from the final netlist.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length (flops)
   * - 0 to 31, chain ``4n + j`` being chain ``j`` of ``u_bank<n>``
     - ``clk``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 650, 650, 650 and 649 in each partition (partition sign-off run)
   * - 32 to 38
     - ``clk``
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - 2,998 in chains 32 to 34, 2,997 in chains 35 to 38 (run 24c)
   * - 39
     - ``hclk``
     - ``scan_in[39]``, ``scan_out[39]``
     - 80 (run 24c)

In the shift mode both clocks run at 100 MHz and ``scan_en`` is 1, which
opens the clock gates through their test enable and holds both reset
synchronizers released. In the functional mode ``scan_en`` is 0 and is
constant in timing. The shift mode leaves it free, so shift, capture and the
test enable are timed at 100 MHz, and ``scan_en`` may change while both
clocks run at that rate.

``make fhtx-scan`` runs the shift simulation through all 40 chains of the
final netlists in Icarus, with the cell models of the kit and the partition
netlist in each of the eight instances. The pattern fills the longest chain
and runs 256 bits more, each bit held for 8 cycles, and each chain must
compare without a wrong or unknown bit. ``make fhtx-scan-broken`` shows that
the simulation fails on exactly one chain of a copy with one chain cut, and
``make grid_bank-scan`` runs the partition alone. On run 24c's final netlists
all 40 chains passed. On run 21's (commit 6ed7471), the copy with one chain
cut passed 39 and failed 1; that check was not run on runs 23, 24 and 24c.

Partition crossings
-------------------

The per-bank table, "Partition crossings at SS, flat, with extracted
parasitics" (``runs/fhtx_handoff.rst``), gives for each partition the
distance from its request and return pins to the lane registers and the worst
setup slack of each path at SS. The present table was generated by ``make
measure`` from run 24c's final netlists (RTL of commit 8287eeb) and their
extracted parasitics. The request paths have 422.8 to 553.8 ps to spare.
The return paths of ``u_bank4`` (-76.0 ps) and ``u_bank5`` (-40.7 ps) miss;
the other six pass, ``u_bank1`` by the least (+10.6 ps). ``u_bank4``'s
return pins lead the worst setup path of the block, through a select net of
high fanout in the gather. The table will be regenerated by
``make measure-flat`` from the release run.

Known limitations
-----------------

.. list-table::
   :header-rows: 1

   * - Limitation
     - Bound
     - Described in
   * - The release unit counts each symbol as ``SYM_CYCLES`` long, while
       real symbols are 39,456 or 40,032 cycles long, the longer carrying
       the long cyclic prefix.
     - With the nominal ``SYM_CYCLES`` a release can come up to 576 cycles
       early.
     - the specification, Release
   * - A precoder that writes a symbol outside the bounds of the grid order
       rule while the order is not known.
     - A bank-0 write inside a symbol can be taken for another symbol's
       start, and the order stays wrong until the next write out of order.
     - the interface specification, Grid write port
   * - A section whose symbol ended 255 or more symbols before a strobe that
       restarts the time conversion.
     - It is dropped at that strobe even if a jump back brings it 0 to 7
       symbols ahead of the new count.
     - the specification, Symbol time
   * - A second core reset that starts shortly after the core is ready
       again from a first one. The core can take the fabric side's view from
       before the second reset for its answer.
     - An access raised in that gap can be carried out after the second
       reset while it ends with ERROR. The gap must be under about two
       ``clk`` cycles plus the request's path delay.
     - the interface specification, Resets
   * - A symbol that the precoder skips leaves its slots looking written.
     - The engine cannot detect it. The precoder must write each symbol
       completely and in ring order.
     - the specification, Grid occupancy, and the interface specification,
       Grid write port
