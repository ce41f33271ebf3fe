Interface
=========

The engine ``fhtx`` has one core clock ``clk`` (1,105.92 MHz) and one fabric
clock ``hclk`` (400 MHz), asynchronous to each other. Every port belongs to
one of them. Every input is sampled on the rising edge and every output is
driven from a register of its clock domain, except where a table says
otherwise. ``gw_ready``, ``desc_ready`` and ``hreadyout`` are in addition
gated by their domain's synchronized reset (see Resets). Valid/ready ports follow the AXI4 rule: a transfer happens on an
edge where valid and ready are both high, valid never waits for ready, and a
valid transfer holds its payload until it is taken.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer
   * - ``hclk``
     - 1
     - in
     - 
     - fabric clock
   * - ``hresetn``
     - 1
     - in
     - async
     - fabric reset, active low, handled like ``rst_n`` in the ``hclk`` domain
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable and clock-gate test enable; 0 in functional mode
   * - ``scan_in``
     - 40
     - in
     - 
     - scan chain inputs (see Test)
   * - ``scan_out``
     - 40
     - out
     - 
     - scan chain outputs, tied low until the chains are stitched
   * - ``gw_valid``
     - 1
     - in
     - clk
     - grid write valid
   * - ``gw_ready``
     - 1
     - out
     - clk
     - grid write ready
   * - ``gw_slot``
     - 12
     - in
     - clk
     - ring index of the PRB written
   * - ``gw_data``
     - 384
     - in
     - clk
     - one PRB, RE ``n`` in bits ``32n+31:32n``, I in the low half
   * - ``desc_valid``
     - 1
     - in
     - clk
     - section descriptor valid
   * - ``desc_ready``
     - 1
     - out
     - clk
     - section descriptor ready
   * - ``desc_data``
     - 64
     - in
     - clk
     - section descriptor
   * - ``sym_strobe``
     - 1
     - in
     - clk
     - one-cycle pulse at the start of each symbol
   * - ``sym_time``
     - 32
     - in
     - clk
     - count of the symbol that starts, valid with ``sym_strobe``
   * - ``tx0_tdata``, ``tx1_tdata``
     - 256
     - out
     - clk
     - link data, packet byte ``i`` of a beat in bits ``8i+7:8i``
   * - ``tx0_tkeep``, ``tx1_tkeep``
     - 32
     - out
     - clk
     - byte enables; all ones except in the last beat of a packet
   * - ``tx0_tlast``, ``tx1_tlast``
     - 1
     - out
     - clk
     - last beat of a packet
   * - ``tx0_tvalid``, ``tx1_tvalid``
     - 1
     - out
     - clk
     - beat valid
   * - ``tx0_tready``, ``tx1_tready``
     - 1
     - in
     - clk
     - beat ready, from the MAC
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - 
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 
     - out
     - hclk
     - AHB-Lite slave outputs

Scan chain ``4n+j`` (``n`` = 0 to 7, ``j`` = 0 to 3) is chain ``j`` of
partition ``u_bank<n>``. Chains 32 to 38 are the top's ``clk`` chains and
chain 39 its ``hclk`` chain.

Grid write port
---------------

Each transfer writes one PRB into the ring slot ``gw_slot``. The bank is
``gw_slot[2:0]`` and the row ``gw_slot[11:3]``. ``gw_ready`` is driven from
the two-entry skid buffer behind the port, so up to two transfers can be taken
after the engine stops accepting.

The precoder must write each symbol completely and in ring order, from layer
0, PRB 0 to layer 7, PRB 272, and symbols in increasing order. The write port
follows that order to learn which PRBs are in the grid (see Grid occupancy in
the plan). A write to another slot is still written. If it is the start of a
symbol by the rule below, the port takes it as that start, otherwise the port
stops trusting the grid until the next symbol start and no section reads from
it in the meantime. Either case adds one to ``WRITE_ORDER`` unless the write is
the next symbol's first slot. Writes taken while the grid order is not known
(``STATUS[3]`` = 0) are not counted.

While the grid order is not known, and for a write out of order, a write is
taken as the start of symbol ``K`` only if its slot is the first slot of ``K``
(``gw_slot[2:0]`` = 0 and ``K`` = 497 ``gw_slot[11:3]`` mod 512), the symbol
time is valid, and ``K`` is one or two symbols after the count of the last
strobe when the write leaves the port. After a core reset the port therefore
learns the order at the first symbol start that leaves once a strobe has been
converted. Every bank-0 slot is the first slot of some symbol modulo 512, so
this is exact only for a precoder that, for every symbol ``K``, writes PRB 0
after the strobe of ``K`` - 2, the PRB at offset 272 before the strobe of
``K``, the PRB at offset 1,912 after the strobe of ``K`` - 1, and the whole
symbol before the strobe of ``K`` + 2. A precoder outside these bounds can
have a bank-0 write inside a symbol taken for a start (offset 1,912 of ``K`` is
the first slot of ``K`` - 1, and offset 272 that of ``K`` + 2), and the order
learned is then wrong until the next write out of order. A precoder that
writes in ring order through a core reset is served again from the next symbol
whose start meets these bounds.

Writes leave the port in the order they were taken. A write whose bank has no
credit waits at the head of the skid buffer, and the writes behind it wait too.

Descriptor port
---------------

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``ru``
     - radio unit, 0 to 3
   * - 61:54
     - ``symbol``
     - low 8 bits of the symbol count
   * - 53:51
     - ``layer``
     - layer, 0 to 7; even layers use link 0, odd layers link 1
   * - 50:35
     - ``eaxc``
     - eAxC ID sent in the eCPRI header
   * - 34:26
     - ``start``
     - first PRB
   * - 25:17
     - ``count``
     - number of PRBs
   * - 16:2
     - ``beam``
     - beam ID for the C-plane message
   * - 1:0
     - ``width``
     - mantissa width: 0 for 8 bits, 1 for 9, 2 for 12; 3 is invalid

The port takes a descriptor into a one-entry holding register. ``desc_ready``
is driven from a register whose input depends only on registered state, never
on ``desc_valid`` or ``desc_data`` in the same cycle. It is high only while
the holding register is empty, and it is low in the cycle after every cycle in
which it was high, because a descriptor may have been taken in that cycle. An
idle port is therefore ready every other cycle. It is also low in the second
cycle of every symbol (phase 1, see Symbol time in the plan), because the
register cannot see in time whether the strobe restarts the time conversion.
The check of the held descriptor is registered, so the port takes at most one
descriptor every third cycle, and keeps that rate while descriptors are offered
back to back and the store has room.

The held descriptor is checked in this order, and the first failing check
counts it. It is dropped and counted in ``DROP_INVALID`` when ``width`` is 3,
or when ``count`` is 0, or when ``count`` is above 255 and the section is not
exactly PRBs 0 to 272, or when ``start + count`` is above 273. It is dropped
and counted in ``DROP_WINDOW`` unless its symbol lies 0 to 7 symbols ahead of
the current symbol (see Symbol time in the plan). The window is checked again
in every cycle in which the descriptor waits for the store. A held descriptor
for a link that is down (see Link stall in the plan) is discarded and counted
in ``FLUSH``. Any other held descriptor enters the section store once the
store has a free entry and its queue (radio unit and link) holds fewer than 32
sections; until then ``desc_ready`` stays low. The free entries and the
queue's fill are registered, so an entry that a release frees is used two
cycles after that release at the earliest. No descriptor enters the store in
the first cycle of a symbol (phase 0, see Symbol time in the plan), in which a
link can be declared down.

``desc_ready`` is low while the core is in reset and from the end of a core
reset until the first ``sym_strobe`` has been converted (about 40 cycles after
it), and in any case for the first 80 cycles after the reset, while the
release unit divides the default advances by the symbol length.

Symbol timing port
------------------

``sym_strobe`` is high for one cycle at the start of each symbol and
``sym_time`` then gives the count of that symbol. The engine needs strobes at
the spacing set in ``SYM_CYCLES``; a strobe that comes early or late restarts
the phase count at that strobe. A strobe whose count is not the previous count
plus one, the wrap from 2^32 - 1 to 0 included, starts the time conversion
again, during which ``desc_ready`` is low, nothing is released, and releases
already offered are withdrawn. At that strobe every section in the store whose
symbol is not 0 to 7 symbols ahead of the new count is dropped and counted in
``DROP_WINDOW``, as is a section whose symbol ended 255 or more symbols before
that strobe. A section already counted in ``DROP_LATE`` is dropped without
being counted again. The others keep their own symbol, and a section whose
symbol had started before the strobe sends no U-plane.

Link ports
----------

Each link carries whole Ethernet frames without the preamble and the frame
check sequence, which the MAC adds. A packet begins at byte 0 of a beat, and
``tkeep`` is all ones in every beat but the last, in which it is a run of ones
from bit 0. Packets follow one another without idle cycles while data is
available, except while the framer holds a U-plane header for a C-plane
release of its link that is due but not yet handed over (see Framing in the
specification). At 12-bit mantissas a PRB is 37 bytes and the lane delivers more
than the link takes, so ``tvalid`` stays high through a packet as long as
``tready`` is high. At 8 and 9-bit mantissas (25 and 28 bytes per PRB) one PRB
a cycle fills less than a beat, so ``tvalid`` can fall inside a packet. The MAC
must accept such gaps.

The outputs are driven from a register that ``tready`` advances, so ``tready``
drives no output combinationally.

AHB-Lite port
-------------

The slave supports single 32-bit transfers (``hsize`` = 2). Any other size,
and any transfer to a core register while the core is in reset, ends with the
two-cycle ERROR response. Reads of unused addresses return 0 and writes to
them are ignored; both end with OKAY. Every access to a core register is
carried into the ``clk`` domain by a four-phase handshake, and ``hreadyout``
is low until it completes (about 8 ``hclk`` cycles). ``hreadyout`` is 1 and
``hresp`` 0 while no transfer is in progress, except during a fabric reset.
From the assertion of ``hresetn`` until the slave's reset synchronizer has
released it, ``hreadyout`` is 0, so that no transfer is taken by logic that is
still in reset. This departs from the AHB-Lite recommendation that a slave
drive ``hreadyout`` high in reset; a master that starts a transfer in the first
cycle after the reset waits two cycles for it.

Registers
---------

All registers are 32 bits wide and live in the core domain. Fields not listed
read 0. Counters saturate at 65,535, and a write of any value to a counter
clears it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4648_5458
     - engine identifier
   * - 0x004
     - ``SYM_CYCLES``
     - RW
     - 39,456
     - [17:0] nominal symbol length in ``clk`` cycles, at least 2,400
   * - 0x008
     - ``SRC_MAC_LO``
     - RW
     - 0
     - [31:0] source MAC address, bits 31:0
   * - 0x00C
     - ``SRC_MAC_HI``
     - RW
     - 0
     - [15:0] source MAC address, bits 47:32
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] link 0 down, [1] link 1 down, [2] symbol time valid,
       [3] grid order known
   * - 0x020
     - ``DROP_INVALID``
     - RO, clear
     - 0
     - [15:0] descriptors that failed the field check
   * - 0x024
     - ``DROP_WINDOW``
     - RO, clear
     - 0
     - [15:0] descriptors outside the symbol window
   * - 0x028
     - ``DROP_STALE``
     - RO, clear
     - 0
     - [15:0] sections dropped at U-plane release: first PRB overwritten
   * - 0x02C
     - ``DROP_LATE``
     - RO, clear
     - 0
     - [15:0] sections that reached their symbol's start before their first
       read
   * - 0x030
     - ``ZERO_SECTIONS``
     - RO, clear
     - 0
     - [15:0] sections sent with one or more PRBs replaced by zeros
   * - 0x034
     - ``FLUSH``
     - RO, clear
     - 0
     - [15:0] sections flushed or discarded for a link that is down
   * - 0x038
     - ``WRITE_ORDER``
     - RO, clear
     - 0
     - [15:0] grid writes out of ring order
   * - 0x100 + 0x10 u
     - ``RU<u>_DST_LO``
     - RW
     - 0
     - [31:0] radio unit ``u``'s MAC address, bits 31:0 (``u`` = 0 to 3)
   * - 0x104 + 0x10 u
     - ``RU<u>_DST_HI``
     - RW
     - 0
     - [15:0] radio unit ``u``'s MAC address, bits 47:32
   * - 0x108 + 0x10 u
     - ``RU<u>_CP_ADV``
     - RW
     - 78,912
     - [19:0] C-plane advance in ``clk`` cycles
   * - 0x10C + 0x10 u
     - ``RU<u>_UP_ADV``
     - RW
     - 19,728
     - [19:0] U-plane advance in ``clk`` cycles

A new advance or ``SYM_CYCLES`` value takes effect for releases decided from
100 core cycles after the write completes, since the release unit divides the
advances by the symbol length in a sequential divider. The phase count takes a
new ``SYM_CYCLES`` at the next strobe. Advances are meant to be set before
traffic starts. The C-plane advance must not be smaller than the
U-plane advance, and must not exceed it by more than three times
``SYM_CYCLES`` (see Section store in the plan).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write to the same row of one bank in one cycle
     - The read wins the SRAM. The write waits in the bank's write buffer and
       the read returns the write's data if the write entered the partition's
       write register in an earlier cycle than the read entered its request
       register, and the old data otherwise. The walker never issues such a
       read for a PRB that is not yet in the grid.
   * - A read of a row that waits in the write buffer
     - The read returns the youngest buffered data for that row.
   * - Two lanes wanting one bank in one cycle
     - One read is issued. The lane that lost the previous conflict wins, and
       lane 0 wins the first. The other lane retries the next cycle.
   * - A write to a bank with no credit
     - The write waits at the head of the skid buffer. The walker withholds
       reads from a bank with no credit for one cycle, so the bank's buffer
       drains.
   * - A descriptor whose queue is full
     - It waits in the holding register with ``desc_ready`` low until an
       entry of its queue is freed. Other links' descriptors behind it wait
       too.
   * - A descriptor whose link is down
     - It is taken, discarded and counted in ``FLUSH``.
   * - A C-plane release while a U-plane packet is sent on the same link
     - The C-plane message follows the end of that packet.
   * - C-plane and U-plane releases due in one cycle
     - Their order on the link is free; each plane keeps its own order.
   * - Releases of several radio units due in one cycle on one link
     - Lower radio unit first.
   * - An AHB access to a core register during a core reset
     - ERROR response. The configuration is not changed.
   * - An AHB access that is in its handshake when the core reset starts
     - It ends with ERROR, or with OKAY when the core carried it out before
       its reset; the core reset then returns every register to its default
       either way.
   * - A fabric reset during an AHB access
     - The access is abandoned. A write that the core had already taken stays;
       no write is sent twice and none is sent by the reset.

Resets
------

.. list-table:: Ports in the first cycle after each reset ends
   :header-rows: 1

   * - Port
     - After a core reset
     - After a fabric reset
   * - ``gw_ready``
     - 0; rises at the fourth ``clk`` edge after the first edge that
       samples ``rst_n`` high, once the partitions are out of reset
     - unchanged
   * - ``desc_ready``
     - 0 until the first strobe is converted
     - unchanged
   * - ``tx*_tvalid``
     - 0
     - unchanged
   * - ``hreadyout``, ``hresp``
     - unchanged; core registers answer OKAY once the fabric side has seen
       the core ready again, within 6 ``hclk`` cycles of ``rst_n`` rising at
       400 MHz
     - 0 and 0; ``hreadyout`` rises at the third ``hclk`` edge after
       ``hresetn`` rises, so a transfer offered earlier waits
   * - ``hrdata``
     - unchanged
     - 0

``gw_ready`` and ``desc_ready`` fall as soon as ``rst_n`` is asserted, and
``hreadyout`` as soon as ``hresetn`` is asserted, because each is gated by the
reset synchronizer of its domain, which asserts asynchronously. No transfer is
therefore taken at the first edge of a reset. The core's registers clear at
the first ``clk`` edge at which the core reset is seen low, and ``tx*_tvalid``
falls at that edge, so a beat that the MAC takes at that edge belongs to the
packet that the reset cuts off.

A core reset alone empties the grid's occupancy record, the section store,
the lane buffers and the framers, and returns every register to its default.
Grid contents are kept but count as not written. A transfer in progress on a
link is cut off, and the MAC sees ``tvalid`` fall inside the packet. A fabric
reset alone changes nothing in the core domain: the configuration, the
counters and the traffic go on.

Each reset must be held low for at least the time in the table below, counted
in cycles of its own clock. A shorter pulse is outside the specification.

.. list-table:: Minimum reset assertion
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum
   * - ``rst_n``
     - ``clk``
     - 6 cycles (5.4 ns)
   * - ``hresetn``
     - ``hclk``
     - 2 cycles (5.0 ns)

The fabric side learns of a core reset through a two-stage synchronizer and
can still take an access to a core register and raise its request until then.
After the reset the core takes no request until the fabric side has shown,
through a synchronizer of its own, that it saw the core stopped. The fabric
side drops a raised request and ends its access with ERROR in that same edge,
so a request from before the reset is never carried out after it, at any
``hclk`` frequency and for any core reset width. This rests on the request's
path being at most one ``hclk`` period less one ``clk`` period longer than
that flag's, which the constraints' bound of 904.2 ps on every crossing keeps
with a margin of 691.6 ps at 400 MHz. An access that the core carried out
just before its reset can still end with OKAY. Two cycles of the fabric reset
cover the two stages of its own synchronizer, and no logic of the core domain
depends on its length.
