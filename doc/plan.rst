Fronthaul transmit engine
=========================

The engine ``fhtx`` buffers the downlink resource grid that the precoder
writes, reads it back one section at a time, compresses every PRB with block
floating point and sends the result as O-RAN split 7.2x U-plane messages on
two AXI4-Stream links to the fronthaul MAC. The C-plane message of each section
is made from the same descriptor and sent earlier, by the radio unit's C-plane
advance. The engine serves one 100 MHz carrier at 30 kHz subcarrier spacing:
273 PRBs and up to eight layers a symbol.

It is built in ASAP7 in two levels: the top ``fhtx`` and eight copies
``u_bank0`` to ``u_bank7`` of the hardened partition ``grid_bank``. Ports and
registers are specified in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Work
   * - ``grid_write``
     - top
     - write port, skid buffer, bank decode, two write credits per bank, write
       broadcast, grid occupancy
   * - ``desc_release``
     - top
     - descriptor check, symbol time, section store of 64 entries, C-plane and
       U-plane release, link stall handling
   * - ``section_walker``
     - top
     - one read per lane per cycle, bank arbitration, per-PRB occupancy check
   * - ``gather``
     - top
     - AND-OR crossbar from eight banks to two lanes, lane registers
   * - ``lane_buffer`` (2)
     - top
     - 12-entry FIFO of compressed PRBs, credits to the walker
   * - ``framer`` (``u_framer0``, ``u_framer1``)
     - top
     - headers, byte packing, C-plane messages, AXI4-Stream output
   * - ``ahb_regs``
     - top
     - AHB-Lite slave in ``hclk``, register file in ``clk``, handshake
   * - ``bank_port``
     - partition
     - request and write registers, arbitration, two-entry write buffer with
       forwarding
   * - ``bank_array``
     - partition
     - six ``sram_256x128`` wrappers around ``fakeram_256x128``
   * - ``bfp_compress``
     - partition
     - exponent, shift and round, byte packing, return register

Clock gates (``clock_gate``, the kit's ICG with its test enable on
``scan_en``), bit synchronizers (``sync_2ff``) and reset synchronizers
(``reset_sync``) are used only through these wrappers.

The grid
--------

The grid is a ring of 4,096 PRB slots, 512 in each of the eight banks. The PRB
of symbol ``k``, layer ``l`` and PRB ``p`` lies at ring index

   r = (2,184 k + 273 l + p) mod 4,096

with ``k`` the symbol count modulo 512. Because 2,184 x 512 is a multiple of
4,096, the ring continues across the wrap of ``k``. The bank is ``r mod 8`` and
the row is ``r div 8``. Since 273 is 1 modulo 8, consecutive PRBs of a section
fall in consecutive banks, and one PRB across the eight layers falls in eight
different banks. The offset of a PRB within its symbol is ``o = 273 l + p``
(0 to 2,183).

The first slot of symbol ``k`` is ``2,184 k mod 4,096 = 8 (273 k mod 512)``.
Since 273 is odd, ``k`` follows from that slot's row: ``k = 497 x row mod
512``, 497 being the inverse of 273 modulo 512.

Inside a bank, SRAMs 0 to 2 hold rows 0 to 255 and SRAMs 3 to 5 rows 256 to
511 (row bit 8 selects the half), each SRAM 128 bits of the 384-bit PRB, SRAM
0 and 3 the low bits.

Grid occupancy
--------------

The ring holds less than two symbols, so the precoder overwrites a symbol
while a later one is written, and it can still be writing a symbol when that
symbol's U-plane reads begin. Since writes come in ring order, ``grid_write``
records how far the grid has been written as a frontier: the symbol being
written, ``wsym`` (modulo 512), and the number of its PRBs written, ``woff``
(0 to 2,184). A write advances the frontier when it leaves ``grid_write``
for its bank. The frontier is marked unknown after a core reset and after a
write out of order that is not a symbol start, and known again at the next
symbol start. While the symbol time is not valid no write counts as a symbol
start, and a symbol start counts only for a symbol one or two symbols after
the current count (see Grid write port in the interface specification for the
rule and the precoder's bounds under which it is exact).

Before each PRB read, the walker classifies the PRB at symbol ``k`` and offset
``o`` against the frontier. With ``d = (wsym - k)`` taken modulo 512 as a
signed number:

.. list-table::
   :header-rows: 1

   * - Condition
     - Class
     - Action
   * - frontier unknown, or ``d < 0``, or ``d = 0`` and ``woff <= o``
     - not written
     - wait
   * - ``d >= 3``, or ``2,184 d + woff - o > 4,088``
     - overwritten
     - send a zero PRB in its place
   * - otherwise
     - written
     - read

The limit of 4,088 keeps a margin of 8 slots for writes that can pass a read
on its way to the bank. A write counted in the frontier is in its partition's
write register before any read that relies on it enters the request register,
so a read of a written PRB sees the data (see the interface document).

A zero PRB is 296 zero bits: exponent 0 and all mantissas 0. It takes its
place in the packet, so the packet keeps its length, and the section is
counted once in ``ZERO_SECTIONS``. A precoder that skips a symbol leaves that
symbol's slots looking written, which the engine can't detect.

Block floating-point compression
--------------------------------

Each PRB holds 24 signed 16-bit components, I and Q of REs 0 to 11. For
mantissa width ``w`` (8, 9 or 12) the shared exponent is

- ``m`` = OR of all 24 components, each first inverted if negative (one's
  complement), which gives the magnitude bits of the largest component;
- ``n`` = position of the leading one of ``m`` plus 2 (the bits, sign
  included, that the largest component needs), or 1 when ``m`` is 0;
- ``e = max(0, n - w)``.

Each component ``x`` becomes ``(x + 2^(e-1)) >> e`` (arithmetic shift; no
addition when ``e`` = 0), saturated to the range of a ``w``-bit signed number.
Only a positive component can saturate, when rounding carries it past the
largest code.

The compressed PRB is ``B`` bytes: 25, 28 or 37 for ``w`` = 8, 9 or 12. Byte 0
is ``udCompParam``, four reserved zero bits and then ``e``. The mantissas
follow as one bit string, most significant bit first, in the order I0, Q0, I1,
Q1 to I11, Q11. On ``rt_data`` and in the lane buffers, byte ``j`` of the
compressed PRB is ``rt_data[8j+7:8j]``, and bytes ``B`` to 36 are zero.

Symbol time
-----------

The release unit keeps the count ``K`` of the current symbol, taken from
``sym_time`` at each strobe, and the phase ``c``, the number of cycles since
that strobe (0 in the cycle after the edge that sampled the strobe). It also
keeps the symbol's O-RAN time fields: ``symbolId = K mod 14``, ``slotId =
(K div 14) mod 2``, ``subframeId = (K div 28) mod 10`` and ``frameId = (K div
280) mod 256``. After a core reset, or after a strobe whose count is not the
previous count plus one, these are computed from ``K`` by a sequential
division of about 40 cycles; otherwise each strobe advances them by one
symbol. The count wraps at 2^32 symbols (about 4.9 years), where the fields
are not continuous.

A descriptor's 8-bit ``symbol`` names the symbol ``K_s = K + a``, where ``a =
(symbol - K) mod 256``. Only ``a`` = 0 to 7 is accepted. The descriptor's time
fields follow from the current ones by ``a`` symbols. A section with ``a`` = 0
is for a symbol that has already started: its C-plane message is sent, and its
U-plane is dropped as late (see Release).

Each section carries its 8-bit symbol with every pointer to it. Until its
symbol ends, a section lies 0 to 7 symbols ahead of the count, and its time
fields follow from the current ones by that distance. At the strobe that ends
its symbol, that symbol's fields are stored with the section and used for
every later message, so a message carries the fields of its own symbol however
long the section waits. From then on the section counts the strobes since its
symbol ended, up to 255, in place of its symbol.

At a strobe that restarts the time conversion, every section in the store
whose symbol is not 0 to 7 symbols ahead of the new count is dropped and
counted in ``DROP_WINDOW``, and so is a section whose symbol ended 255 or more
symbols before that strobe. A dropped section sends no further message. A
section already counted in ``DROP_LATE`` is not counted again. The
others keep their symbol and take their fields from the new count. A section
whose symbol ended ``n`` symbols before the strobe lies ``B - n`` symbols ahead
of the new count, where ``B`` is the old count less the new one. Releases that
are offered but not yet taken are withdrawn, and offered again with their own
section's renewed time fields once the conversion ends. Dropped sections are
counted as they reach the head of their queue, a few cycles each after time is
valid again.

Release
-------

Each radio unit ``u`` has a C-plane advance ``CP_ADV[u]`` and a U-plane advance
``UP_ADV[u]``, in cycles. The start of symbol ``K_s`` is taken as ``a x
SYM_CYCLES - c`` cycles ahead, so a section's lead is ``L = a x SYM_CYCLES -
c``. Its C-plane message is released in the first cycle in which ``L <=
CP_ADV[u]``, and its U-plane reads in the first cycle in which ``L <=
UP_ADV[u]``, but never before its C-plane release. In the real timing the
first symbol of every 14 (every 0.5 ms) is 40,032 cycles long and the others
39,456, so with the nominal ``SYM_CYCLES`` a release may come up to 576 cycles
early.

Sections of one radio unit and link are released in the order they arrived,
so the descriptors of one radio unit and link must come in symbol order.
Sections released in the same cycle for one link are taken in radio-unit
order.

When the walker takes a section from its U-plane release, the section's
first PRB is checked once, in the second cycle after the take. If it is
overwritten, the section is dropped and counted in ``DROP_STALE``, even if its
symbol has started. A section whose header the walker has not offered to its
framer when its own symbol starts (``L < 0`` after the strobe of ``K_s``) is
dropped and counted in ``DROP_LATE``. The release unit drops it in place of
its U-plane release, or the walker drops it if it already holds the section.
Its C-plane message is still sent, with the fields of its own symbol. A
restart that later brings its symbol ahead again does not revive its U-plane. A
section whose header has been offered is always sent, even when its first read
comes after its symbol has started. A PRB that is overwritten by the time of
its read is sent as a zero PRB. A PRB that is not written when its symbol has
started is sent as a zero PRB, and so is every later PRB of the section. A
section with any zero PRB is counted once in ``ZERO_SECTIONS``.

Section store
-------------

The store holds 64 sections from their acceptance until their U-plane reads
begin, in eight queues, one for each radio unit and link. A queue may hold 32
sections, so one radio unit can use the whole store. The C-plane advance may
exceed the U-plane advance by at most three symbols, so a queue holds at most
four symbols of sections at once. One radio unit with all eight layers in two
sections each puts 8 sections a symbol on each link, 32 in four symbols, which
is the queue's limit. Descriptors for several radio units share the 64
entries, and the precoder's ring can hold no more data anyway.

Each entry's link also holds the next section's symbol, whether that symbol
has ended, whether a restart dropped it, and the time fields captured when it
ended.

Link stall
----------

A link is declared down at a strobe when its framer has held ``tvalid`` high
without a transfer since the previous strobe. The release unit then removes
every section of that link from the store, sent or not as C-plane, and counts
each in ``FLUSH``. While the link is down, descriptors for it are taken and
discarded, and also counted. The sections that the lane has taken stay in
the walker and the framer (see Walker and lanes), though the one
whose header is not yet offered can still be dropped as late, and so do
C-plane messages that the framer has already taken; a
release shown to the walker or framer but not yet taken is withdrawn and
counted. Whether a section that is due to be dropped as late in the same
strobe is counted in ``DROP_LATE`` or ``FLUSH`` is not specified. The link is up again after its next transfer, and the section in
progress then completes, with zero PRBs for what was overwritten meanwhile.
The other link is not affected.

Walker and lanes
----------------

Lane 0 carries the even layers and link 0, lane 1 the odd layers and link 1.
Each lane's walker takes released sections in release order and issues one
PRB read per cycle at most, in PRB order. A read is issued when the lane has a
credit, the PRB is written and its bank is free. A bank is not free in a cycle
in which the other lane wins it (see the interface document), in a cycle after
a read at ``RE_PER_CYCLE`` = 6, or in a cycle in which it has no write credit.
A zero PRB needs no bank and no credit check beyond the lane's own credit.

Each lane has 12 credits, one for each lane buffer entry. A credit is spent at
issue and returns when the framer takes the PRB from the buffer.

Each lane's walker holds one released section and takes the next release in
the cycle after it has passed its section on or dropped it. It offers the
section's header to its framer from the second cycle after the take, in a
cycle in which the first PRB is written, the lane has a credit and the
previous section has at most its last PRB left to issue. The framer holds one
unsent header. On a slow link a lane therefore runs only a few sections ahead
of its link, and the sections behind them wait in the store, where they are
dropped as late when their symbols start. The exact depth follows from the
framer's and the lane buffer's registers and is not part of this
specification.

The PRB reaches the lane register ``L`` cycles after its read is issued, the
read latency: 7 cycles at ``RE_PER_CYCLE`` = 12 and 8 at 6, the same for every
bank.

Framing
-------

Every packet is an Ethernet frame: destination MAC (the radio unit's
``RU<u>_DST``), source MAC (``SRC_MAC``), each most significant byte first,
and EtherType 0xAEFE. The eCPRI common header follows, revision 1 and no
concatenation (0x10), message type 0 for U-plane and 2 for C-plane, and the
payload size, then the eAxC ID and the sequence ID with its E bit set and
subsequence 0. Multi-byte fields are sent most significant byte first.

.. list-table:: U-plane packet
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 13
     - Ethernet header
   * - 14 to 17
     - 0x10, 0x00, payload size ``14 + N B``
   * - 18 to 21
     - eAxC, sequence ID, 0x80
   * - 22 to 25
     - 0x90 (downlink, payload version 1, filter 0), frameId, subframeId and
       slotId, slotId and symbolId
   * - 26 to 31
     - sectionId (12 bits), rb 0, symInc 0, startPrbu (10 bits), numPrbu,
       udCompHdr, reserved 0
   * - 32 on
     - ``N`` compressed PRBs of ``B`` bytes

.. list-table:: C-plane message (section type 1)
   :header-rows: 1

   * - Bytes
     - Content
   * - 0 to 13
     - Ethernet header
   * - 14 to 17
     - 0x10, 0x02, payload size 20
   * - 18 to 21
     - eAxC, sequence ID, 0x80
   * - 22 to 29
     - 0x90, frameId, subframeId and slotId, slotId and startSymbolId,
       numberOfSections 1, sectionType 1, udCompHdr, reserved 0
   * - 30 to 37
     - sectionId, rb 0, symInc 0, startPrbc, numPrbc, reMask 0xFFF, numSymbol
       1, ef 0, beamId

Fields that share bytes are packed most significant bit first:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Bits, first to last
   * - 24, 25
     - subframeId (4), slotId (6), symbolId or startSymbolId (6)
   * - 26 to 28 (U), 30 to 32 (C)
     - sectionId (12), rb (1), symInc (1), startPrbu or startPrbc (10)
   * - 34, 35 (C)
     - reMask (12), numSymbol (4): 0xFF, 0xF1
   * - 36, 37 (C)
     - ef (1), beamId (15)

``udCompHdr`` is the mantissa width in its upper four bits and method 1 (block
floating point) in the lower four. ``numPrbu`` and ``numPrbc`` are the PRB
count, or 0 for all 273 PRBs. The sectionId is a
12-bit count of the descriptors that the port has taken for the radio unit
(0 for the first after a core reset), so C-plane and U-plane messages of one
section carry the same ID. Each framer keeps an 8-bit sequence count for each
radio unit and layer, one for each plane, starting at 0 after a core reset.

A U-plane packet is ``32 + N B`` bytes: one header beat and the PRBs packed
from byte 32 with no gap between PRBs. A C-plane message is 38 bytes, two
beats. At a packet boundary a framer sends every released C-plane message
before the next U-plane packet. The release unit hands over one C-plane
release about every six cycles, so the framer holds the next U-plane header
while a C-plane release for its link is due but not yet handed over.

A U-plane header beat waits until the framer holds the packet's first PRB, so
that at 12-bit mantissas ``tvalid`` stays high from the header to the last
beat while ``tready`` is high. A C-plane message that is ready may go ahead of
a header that is still waiting.

Idle timing
-----------

In an idle engine with ``tready`` high, the beat that carries byte 32 of a
U-plane packet (its first PRB byte) appears exactly ``14 + L`` cycles after
the section's U-plane release cycle, for a one-PRB section at any width and
for any section at 12 bits:

.. list-table::
   :header-rows: 1

   * - Stretch
     - Cycles
   * - release condition true to ``ur_valid`` (release unit, inputs
       registered, store read)
     - 7
   * - release handshake to the walker's request register (stage 0)
     - 4
   * - stage 0 to the lane register
     - ``L``
   * - lane register to the lane buffer's output register
     - 1
   * - lane buffer output to the first data beat (header beat in between)
     - 2

The bench measures the read latency from the ports as that beat's cycle minus
the release cycle minus 14.

Throughput
----------

At 12-bit mantissas a PRB is 37 bytes, so a symbol of 2,184 PRBs is 80,808
bytes. The workload sends each layer as two sections (PRBs 0 to 136 and 137
to 272), eight packets on each link. A 137-PRB packet is 32 + 137 x 37 =
5,101 bytes, 160 beats, and a 136-PRB packet 5,064 bytes, 159 beats. One
link's share of the symbol is therefore 4 x (160 + 159) = 1,276 beats, which
leaves 124 cycles of the 1,400 for the C-plane messages of later symbols (two
beats each) and the first read's latency. The packer must never insert a
bubble between PRBs of a packet.

The reads need 1,276 x 32 / 37 = 1,104 PRBs on each lane in those cycles, or
0.865 a cycle, of the one a cycle that a lane can issue. A lane that loses a
bank to the other lane, or meets a bank without write credit, retries the next
cycle; the lane buffer absorbs those cycles, because the lane can issue faster
than its link drains.

Lane buffer depth
-----------------

A credit is spent when a read is issued and returns when the framer takes the
PRB, a loop of the read latency plus three cycles: the lane register, the
buffer write and the framer's take. That is 10 cycles at the planned latency
of 7 and 13 at the limit of 10. To sustain 0.865 PRB a cycle the loop needs
0.865 x 13 = 11.2 credits, so each lane buffer has 12 entries of 296 bits.

Read latency
------------

The read path has the same registers for every bank: the walker's request
register in the spine (stage 0), the partition's request register beside its
pins (1), the SRAM clock edge (2), the read register (3), the exponent (4),
shift and round (5), the return register beside the pins (6) and the lane
register in the spine (7). Read latency is therefore 7 cycles at
``RE_PER_CYCLE`` = 12 and 8 at 6, the same for every bank, against the limit
of 10. No bank is matched by extra registers.

The partition ``grid_bank`` has these ports besides its clock, reset and scan
ports. ``L`` is the read latency above.

.. list-table:: Partition ports
   :header-rows: 1

   * - Ports
     - Dir
     - Function
   * - ``rd_valid``, ``rd_row[8:0]``, ``rd_width[1:0]``, ``rd_lane``
     - in
     - one cycle: a read of a row; at ``RE_PER_CYCLE`` = 6 at most every
       other cycle
   * - ``rt_valid``, ``rt_lane``, ``rt_data[295:0]``
     - out
     - the compressed PRB, ``L`` - 1 cycles after ``rd_valid``, ``rd_lane``
       returned on ``rt_lane``; ``rt_data`` is 0 while ``rt_valid`` is low
   * - ``wr_valid``, ``wr_row[8:0]``, ``wr_data[383:0]``
     - in
     - one cycle: a write into the two-entry write buffer, at most two
       outstanding
   * - ``wr_credit``
     - out
     - a one-cycle pulse when a buffered write reaches the SRAM, returning one
       credit

A read returns the data of the youngest write to its row that was offered in
an earlier cycle.

Partition budgets
-----------------

Every partition port is registered within a few microns of its pin, so each
crossing between the levels is one register-to-register path that the two
levels share. The top takes 600 ps of the 904.2 ps period on every crossing,
both ways, and the partition the remaining 304 ps. Both shares count from the
mean clock arrival at the registers, which the balanced trees make the same
on both sides.

The top's share covers its clock-to-output (about 60 ps at SS), the lane
select and merge gates on the return, and up to 400 um of buffered wire
between the farthest partition and the spine's registers at 25 to 30 ps per
50 um, about 520 ps with the 5% derate. The partition's share covers a port
buffer, setup of the register beside the pin and the 27 ps of setup
uncertainty, or its clock-to-output and the output buffer. These budgets
stand in the partition's own constraints as input and output delays of
600 ps on every port.

Two further budgets hold the levels to the same wires.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - maximum transition at every partition input
     - 60 ps
     - The partition is timed with a BUFx4 at each input pin. The top drives
       each input from a buffer beside the pin and holds its transition within
       60 ps, about what a BUFx4 gives into 20 fF at SS. The partition's views
       carry the limit on every input pin, so the top's repair and sign-off
       both see it. Without it, bank 4's write inputs were driven through
       112.5 fF of wire into a delay cell, 872 ps together (run 11).
   * - minimum input delay at every partition input
     - 30 ps
     - The top's fastest launch is an SLVT scan flip-flop (SDFHx1) and a
       BUFx2 beside the pin: 21.3 ps and 11.8 ps at FF, 31.5 ps with the 5%
       early derate, rounded down. The spread between the top's launch and
       the partition's mean clock arrival is the top's to repair: its hold
       repair and sign-off read the partition's hold constraint from the
       views, so a top path that arrives earlier gets the delay at the top.
       With a budget of 0 every partition input carried delay cells.

Floorplan
---------

The outline is an L: a bounding box of 686.45 x 490.32 um (336,579 um2, a
ratio of 1.400) with the northeast notch of 274.59 x 220.59 um, 40.0% of the
width and 45.0% of the height, from x 411.86 um and y 269.73 um, left to the
MAC. Every size follows from the partition, whose core is sized at 53%
utilization (107.09 x 183.69 um), from the 6 um margins and 10.8 um channels,
and from the spine's height.

The arm beneath the notch holds the bottom row and the spine, so its height,
6 + 183.69 + 80 = 269.69 um, rounded up to the row grid, is 55% of the die's
height. That gives 269.73 / 0.55 = 490.4 um, or 490.32 um on the row grid, and
a width of 1.4 x 490.32 = 686.45 um. The notch starts at 60% of the width.
Five partitions with four channels and the west margin take 584.65 um of the
width, which leaves 101.8 um at the arm's east tip. The three partitions of
the top row end at x 348.87 um, which leaves the elbow, 63.0 x 189.7 um, north
of the spine between the top row and the notch's west edge. West of the notch
the spine is 110.94 um tall, beneath it 80.04 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - bottom row
     - ``u_bank0`` to ``u_bank4`` from the west margin, pins on the north edge
     - five partitions of 107.09 x 183.69 um, 6 um from the west and south
       edges
   * - top row
     - ``u_bank5`` to ``u_bank7`` above banks 0 to 2, mirrored about the x
       axis, pins on the south edge
     - three partitions, 6 um from the west and north edges
   * - spine
     - the top's cells and buses, full width
     - y from 189.69 to 300.63 um west of the notch, to 269.73 um beneath it
   * - elbow
     - the lane group: the merges' last stages, the lane registers, the lane
       buffers and the framers
     - x from 348.87 to 411.86 um, y from 300.63 um to the north edge
   * - east tip
     - open to the top's cells, otherwise fill
     - 101.8 um wide east of ``u_bank4``, from the south edge to the spine
   * - channels between neighbours
     - wires only; the south-edge inputs and the clock between banks 2 and 3
     - 10.8 um
   * - notch
     - nothing, blocked for placement and on every routing layer
     - from x 411.86 um and y 269.73 um

The partitions block M1 to M6 for the top, so every horizontal bus runs in the
spine on M4 and M6, which give 20.8 and 15.6 tracks per micron. West of the
elbow, where the west banks' requests, returns and the write broadcast pass,
the cut carried 2,279 nets after placement (run 11). In an 80 um spine that
was 78% of its 2,912 M4 and M6 tracks, and global routing overflowed there.
At 110.94 um the cut has 4,038 tracks, so the same nets take 56%. Beneath the
notch the cut carries the two east banks' requests and returns and the write
broadcast, about 1,100 nets against 2,912 tracks. The top's own logic is
about 60,000 cells and 12,600 um2 after placement (run 11), and its local
wiring takes most of M2 and M3.

The lane group sits at the elbow. Each lane's merge runs in the order of the
floorplan toward its lane register: from the west edge through the columns
of banks 0 and 5, 1 and 6, 2 and 7, and from the east tip through banks 4 and
3, so both halves end at the elbow and no bus doubles back. Its partial merges
are kept through synthesis, which would otherwise balance the eight inputs
into a tree that the placer could only put between the banks. The lane
registers are fixed in the spine at the elbow's west edge, halfway up the
spine, lane 0 below lane 1, and the lane buffers and framers are placed north
of them in the elbow. From there the return pins lie at these distances
(Manhattan, from the partition's return pins to the nearer lane register
block):

.. list-table::
   :header-rows: 1

   * - Banks
     - Nearest return pin
     - Farthest return pin
   * - 0 and 5
     - 356 um
     - 398 um
   * - 1 and 6
     - 238 um
     - 280 um
   * - 2 and 7
     - 120 um
     - 162 um
   * - 3
     - 56 um
     - 82 um
   * - 4
     - 158 um
     - 200 um

The farthest, banks 0 and 5, are within the 400 um of buffered wire in the
top's 600 ps share (Partition budgets). The 7,104 flip-flops of
the two lane buffers take about 2,600 um2 of the elbow's 11,950 um2. The links
leave on the notch's west edge, tx0 nearer the spine, directly beside the
framers, on M4 and M6.

The width left at the east tip lies there, not at the west end, so that the
columns of both rows stay aligned and each column's two partitions share the
margin or channel west of them for their scan pins. It also keeps banks 3 and
4, whose returns run to the elbow beneath the notch, as near to the elbow as
the channels allow. The farthest pins, those of banks 0 and 5 at the west end,
are about 400 um from the lane registers either way.

The grid write enters on the west edge at the spine's height, on M4, and its
broadcast runs the length of the spine. Before global routing, every net
that reaches three or more partitions, the 384 write data bits among them
(393 nets in run 16), is built again as a trunk: it runs east and west from
its driver at a height of its own in the spine, with a BUFx6f every 80 um,
and each partition pin hangs on the segment above it. A write data bit
crosses the 470 um from the write register to bank 4 in six stages; the
placement's repair had left chains of BUFx2 and BUFx3 up to 120 um apart,
750 ps in all (run 15c). Each partition pin also needs a buffer of its own
beside it, since the partition's view limits an input's transition to 60 ps
(Partition budgets). The descriptor, symbol-time, fabric,
clock, reset and the top's own scan pins, and bank 3's scan pins, 242 pins,
sit on the south edge in the channel between banks 2 and 3, on every second
track of M3, M5 and M7 (346 slots). Each other partition's four
scan chains leave on the south edge through the margin or channel west of its
column. Every south pin's buffer stands at the mouth of its channel, at the
spine's lower edge, so that the pin's wire runs straight up the channel and
the rest lies in the spine. With the buffers beside the pins, repair strung
repeaters along the straight line to the spine, which legalization put in
different channels with a partition between them: 3,360 of run 11's 3,824
global-route overflow lay on 19 such nets over the partitions.

The margins and channels beside the partitions and the strip beneath the
bottom row are blocked for global placement from the die's edge, except an
8 um strip at the central channel's mouth, where the south pins lie. Global
placement sees every south pin at its gap's mouth on the spine instead of
on the die's edge, and the pins go back once it is done: at the edge they
pulled the bus interface and symbol time logic 190 um down over banks 2 to
4, and legalization scattered it into the strip and the channels (trial
15a: setup -825 ps; run 15 with the pins lifted: -0.8 ps). The top has no
horizontal track over a partition, so cells in two different channels could
only be joined across one. A top net crosses a partition only vertically on
M7, which the floorplan check holds on the global and the detailed routes.

RTL freeze
----------

The RTL was first frozen at the state of commit 056be45, which the top's
placement (run 8) and clock tree (run 9) used. The lane merge in ``gather``
then changed to follow the floorplan, because the count of nets across the
spine's cuts in run 9 called for it (commit 4bcbe5d); its function is
unchanged. The outline of that first freeze missed the required L (design
review R12). The freeze therefore stands at the RTL of commit 4bcbe5d, which
run 11 used, with the outline derived above: 686.45 x 490.32 um with the
northeast notch of 274.59 x 220.59 um from x 411.86 um and y 269.73 um. Later
RTL changes need a reason from a report, a review or a failing test, named in
the commit.

The top is synthesized flat. The floorplan places no module as a unit: it
fixes the lane registers and finds the synchronizers' stages, the clock gates
and the port buffers by their flat instance names, and placement regions for
modules made global placement diverge (GPL-0307). Flat synthesis keeps those
names and lets the merges and buffers of one bus spread along the spine.

Clocking
--------

``clk`` enters at the south edge in the channel between banks 2 and 3,
directly beneath the elbow, which puts the root at the middle of the spine's
length. Each partition has its own tree from its ``clk`` pin. The top's tree
balances its own registers against each partition's ``clk`` pin plus the
insertion delay that the partition's view reports, so registers on both
sides of a crossing see the same edge.

The top's tree is built in these steps:

#. Clock gates are cloned by location before the tree is built. Each gate
   whose registers spread over more than 80 um (half perimeter), about what
   one leaf buffer of the tree serves, is split, its registers halved along
   the longer side until each part fits, and each part gets its own copy of
   the gate at its centre. A section store entry's gate reached over about
   210 x 30 um and three buffer levels, about 240 ps below the gate (run 11).
#. The tree builder builds the trunk and the leaf trees from the ``clk`` pin,
   with BUFx12 and BUFx8 cells, clock gates counted as macro sinks in clusters
   of at most 10 within 60 um, and its own balancing of the register tree
   against the gates and partitions off (``-delay_buffer_derate 0``): in
   run 15 that balancing put 17 buffers, 410 ps at SS, at the register tree's
   root, and the latest group came at 998 ps. Before global routing the
   builder's non-default rule (double spacing) stays on the trunk's nets and
   comes off every net below a clock gate, whose number crowded M6 and M7
   beneath the notch (run 15).
#. The tree is routed on M4 to M7. On M6 and M7 alone the release unit's
   gated nets overflowed by 1,896 (run 15b). It is estimated on M6's values
   until it is routed.
#. Each partition's ``clk`` pin moves up the tree, within 150 um of the new
   driver, while the partition is the latest group (``partition_taps.tcl``).
#. A script of the flow groups the sinks, the registers on each leaf net and
   each partition's pin with its view's insertion delay added, and delays
   every group towards the latest group's mean arrival at SS: first each tree
   cell gets one BUFx4 for each 30 ps that the earliest sink below it still
   lacks, less what its ancestors got, so that delay shared by a subtree goes
   in once; then rounds of one buffer ahead of whole clock gates and of
   single leaf buffers bring every group within 10 ps. The target is the
   latest group, because a group later than the target is never corrected and
   sets the skew.
#. The scan chains are then stitched again by leaf net (Test), before hold
   is repaired. The tree's buffers are kept out of every later repair: in
   trial 16c the global route's setup repair swapped chains of balancing
   buffers to SLVT, and 171 groups came out more than 40 ps early.

The balance is made on placement estimates. On trial 16c's global route the
estimate with M6's values read the groups 62.7 ps early on average with a
scatter of 8.5 ps, so the balance holds to about that scatter where the
repairs leave the tree alone; the 45 ps of skew across both levels on the
routed and extracted database is not yet shown. Routing the tree first,
fixing its routes, and correcting the balance on the detailed route's
extraction as a scripted stage are the next steps.

Of the inputs, only the links' ``tready`` still reaches clock gate enables
(each framer's output and skid registers). A gate's clock arrives about 200 ps
ahead of its registers', because the buffers of its subtree come after it,
and an input's budget counts from the mean arrival at the registers, so an
input at an enable lost that time and the 5% derates of two unrelated clock
paths of about 800 ps each (run 16: -89.0 ps on ``desc_valid`` into the
descriptor holding register's gate, ``gw_valid`` into the grid write
entries' gates). The holding register and the grid write entries therefore
load whenever ``desc_ready`` or ``gw_ready`` is high, and their valid flags
follow the accepted transfer alone. Both ready flags are registered (and
gated at the top by the synchronized core reset), and the register under them
is free while they are high, so the ports behave exactly as before. The clock gates that internal logic feeds keep the same
early clock, and the grid write broadcast gate (``move``) is the worst of
them (run 18b: -71.6 ps on the global route); the framers' gates fed by
``tready`` missed by 7.3 ps or less on trial 16e's global route with
resistance-aware layers.

Inside a partition, SRAM clock pins hang on the register tree. Clock gates
(``clock_gate``) sit in front of the lane buffer entries, the write buffer,
the pipeline stages that carry a valid bit, the section store entries and the
framers' packing and output registers.

``hclk`` reaches only ``ahb_regs`` and the fabric reset synchronizer. The only
paths between ``clk`` and ``hclk`` are the handshake's request and
acknowledge flags, the core's ready flag and the fabric side's view of it,
each through a two-stage synchronizer, and the address,
data and read-back registers, which the handshake holds stable while they are
sampled.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released through a
``reset_sync`` in their own domain. Every other flip-flop has a synchronous
reset or none, because no ASAP7 scan flip-flop has an asynchronous reset. The
partition's ``rst_n`` is the top's synchronized core reset, registered once
more inside the partition, so the partitions leave reset one cycle after the
top. In ``shift`` both synchronizers hold their reset inactive.

A core reset alone returns the configuration to its defaults, clears the
counters, the grid frontier, the section store, the lane buffers and the
framers, and cuts off any packet on the links. The SRAM contents stay, but
count as not written until the precoder writes them again. AHB accesses to
core registers end with ERROR while the fabric side sees the core in reset,
and until the core, having seen that the fabric side saw the reset, is ready
again.

A fabric reset alone clears the AHB slave and the handshake's request flag.
An access in progress is abandoned without a second write; the core's
configuration, counters and traffic are not affected.

Test
----

Scan is mux-D: after synthesis every flip-flop but the two reset
synchronizers' is swapped to its ASAP7 scan twin (SDFH, whose output is
inverted) and the chains are stitched by location, each in one clock domain.
Each partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, the
top seven ``clk`` chains and one ``hclk`` chain. In ``shift`` both clocks run
at 100 MHz and ``scan_en`` is 1, which also opens every clock gate through its
test enable. Until the chains are stitched, the scan outputs are tied low.

At the top, the chains are stitched a second time once the tree is built:
each chain keeps its members and ports, but the registers of one leaf net
follow each other, the leaf nets in the order of their registers' mean
position along the placed chain, and inside a leaf net from nearest to
nearest. A link between two leaf nets takes the derated clock path below
their common node as hold skew, about a tenth of it at FF, and the top's tree
is 900 ps deep, so nearly every link of the placed chains needed a delay
cell. Run 15 cut the links between leaf nets from 16,234 to 2,922 and the
hold delay cells after the tree from 20,171 (run 14) to 5,873, for 107,640 um
more scan wire.

Power
-----

The 3% static IR-drop limit is shared as 1% inside a partition and 2% in the
top, since the drops add. Partitions carry their grid on M1 to M6 with supply
pins on M6; the top carries supply on M8 and M9 with landings on M7. Each SRAM
is taken at 5 mW, as at one access per cycle.

The top's M8 and M9 straps stand in VDD and VSS pairs 10.8 um apart. The top
is fed from an array of 16 um square bumps, laid out as a checkerboard turned
by 45 degrees. The bumps and their pads lie above M9, outside the block's
layers, and each connects through its own vias only to its own net's M9
straps under it; sign-off takes those vias' landings as the feed points. The bump columns stand on every second M9 strap pair,
21.6 um apart, and alternate between VDD and VSS.
Along a column the bumps are 43.2 um apart, and neighbouring columns are
offset by half that, so each net has a 43.2 um square grid of bumps and the
nearest bumps of opposite nets are 30.5 um apart on the diagonal. Pads that
would reach past the die or into the notch are left out. Each bump feeds its own net's strap at five points over
the 16 um that the pad covers, because M9 is thin (0.4 ohm a square) and a
single point per bump would overstate the drop.

The spacing follows from the top's 2% share of the static drop. The eight
partitions draw about 50 mW each, 0.40 W, and the whole design drew 0.432 W
in run 11's sign-off power check, about 1.6 W/mm2 over the L's 0.276 mm2, so
2 W/mm2 is planned for. The drop of an
M8 and M9 mesh grows with the current density and roughly with the square of
the bump spacing. Since the columns must stand on strap pairs, a net's spacing
is a multiple of 21.6 um, and 43.2 um keeps the estimate near 1.2%, where
64.8 um would reach about 2.7%. With the mesh at a 21.6 um pitch, sign-off
read 2.49% on VDD and 2.75% on VSS (run 11), 2.3 times the estimate, so the
mesh's pitch was halved, which doubles its metal and its vias to the M7
landings. The landings keep their 10.8 um pitch, because each one's via
stacks to the rails take tracks in the spine. The share of run 11's drop in
the mesh, the landings and the rails has not been split, so whether halving
the mesh's part brings the drop under 2% is not yet known.

At most 32% of the standard cells of each level are SLVT. LVT is the first
choice of synthesis and of every repair.
