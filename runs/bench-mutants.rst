Bench: surviving mutants and the C-plane hand-off
=================================================

Run: ``signoff run signoff/fhtx.toml --only coverage,mutants -j 6`` on commit
1280c84.

Coverage passed, the mutants did not::

   FAIL  mutants      1 of 2 items passed, 639 s
           fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors showed what the cases never did: no 273 or 4-PRB section on an
odd layer, no stall of link 1, no core reset short enough to leave writes in
the partitions' buffers, no ``sym_time`` jump, and no check of ``hreadyout``
during a fabric reset. The generator and the bench gained those cases and
checks.

Adding a check that a C-plane message leaves within 256 cycles of its
release showed a fault in the RTL: the release unit hands over one C-plane
release about every six cycles, and in that gap a waiting U-plane packet took
the link, so eight C-plane messages released together left two per packet
boundary, the last 532 cycles late. The framer now holds its next U-plane
header while the release unit has a C-plane release due for its link
(commit cf02ae5), and the ``store`` run was moved so that its full queue's
C-plane releases no longer coincide with U-plane releases and carry the
check.

The same review found that the release unit's divided advances have no
reset, so a release decided right after a core reset could use an advance
from before it. Time now stays invalid until every advance has been divided
once after the reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1280c84
     - cf02ae5
   * - mutants caught, all
     - 22 of 30
     - 29 of 30
   * - mutants caught, control
     - 15 of 20
     - 19 of 20
   * - lines, branches covered
     - over 90%
     - 97.6%, 96.0%
   * - ``symbol_cycles``
     - 1,311
     - 1,335

The two survivors left are not visible at the ports: one lengthens the
advance divider's round from 80 to 96 cycles, within the 100 cycles that the
interface document allows for a new advance, and the other changes the
partition's ``wr_credit`` only in a cycle in which the write port is still in
reset.

Survivors at 056be45
--------------------

With the RTL of commit 056be45 the draw left three survivors
(``build/signoff-r8-function``: 28 of 30 and 19 of 20 caught). The divider
survivor above was judged invisible at the ports, but the interface document
states that ``desc_ready`` stays low for the first 80 cycles after a core
reset while the advances are divided, so its 96-cycle round is visible after
all. Every run now ends with one more core reset and a strobe, and fails
unless ``desc_ready`` first rises 80 to 90 cycles after the reset ends (84 on
the design). With the mutant applied to a copy of the RTL, all twelve runs
fail (``desc_ready first high 98 cycles after a core reset, not 80 to 90``),
and with the lower bound set to 86 the unmutated design fails too.

The other two survivors have no effect at the ports:

- ``uplane_wanted[3]`` stuck at 1 changes the priority encoder's answer only
  when no radio unit wants a U-plane release, and every use of that answer is
  gated by ``uplane_select``, which is computed without that bit.
- ``wr_credit`` without its reset gives one credit pulse in the cycle after
  the partition's first reset edge, while the top's credit counter is still
  held in reset, because the partition leaves reset a cycle after the top
  and the top's reset passes a two-stage synchronizer. A reset pulse shorter
  than one ``clk`` period could let the pulse through; the interface document
  gives no minimum reset width, which is listed here as a weakness.

.. list-table::
   :header-rows: 1

   * - Figure
     - 056be45
     - with the closing reset check
   * - mutants caught, all
     - 28 of 30
     - 29 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - bench items
     - 16 of 16
     - 16 of 16

Survivors at df9bf03
--------------------

The mends of df9bf03 added the section store's captured time fields and the
release unit's past marks, and the draw moved onto them: 25 of 30 caught
(``signoff run signoff/fhtx.toml -j 6 --only lock,design,bench,coverage,mutants``),
against the 26 required. Three survivors were store entries that never
captured their fields (entry 22) or kept bit 11 of them at 0 (frameId bit 2,
entries 21 and 62). The ``store`` run gained a phase that fills all 64
entries on two slow links, so that 46 C-plane messages leave after their own
symbols end, in frames 0x24 and 0x25; at c39c212 the draw catches 28 of 30
and 19 of 20.

Two survivors were left in the draw over all modules at c39c212:

- ``strobe`` stuck at 0 in the past mark of queue 3's head
  (``desc_release.sv``, ``step && !past``).
- ``uplane_wanted[3]`` stuck at 1, which has no effect at the ports, as
  above.

The first was traced on copies of the RTL outside the repository, with the
mutant applied by hand. Queue 3's head then misses the past mark at the
strobe that ends its symbol, while the store's own links still get it, so
only a section that is still at the head of queue 3, waiting for its C-plane
release, is affected. Its 3-bit distance then reads 7 down to 2, so after its
C-plane message it is not due for about six symbols and blocks every later
U-plane release of radio unit 1 on link 1; when the distance comes round to
1 it is released as a section of the symbol eight later. In the ``store``
run's slow-link phase the stuck head held only sections that were dropped as
late anyway, and no section to be sent came behind it, so ``DROP_LATE``
ended at 64 either way.

The ``store`` run gained a last phase. Link 1 takes one beat in every 800
cycles while radio unit 1 has eight sections of a symbol that is never
written, so three of them still wait for their C-plane release when that
symbol ends, and a written 4-PRB section of the same unit two symbols later
must be sent behind them. Link 0 takes one beat in every 2,000 cycles, so
the last C-plane messages of twelve sections of radio unit 0 leave the store
nine symbols after their own and must carry their own symbol's fields.
``DROP_LATE`` is then expected at 84. Bench results of that phase:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``store`` run
   * - as committed
     - passes, as do the other eleven runs
   * - with the mutant
     - fails: the 4-PRB section's U-plane message is never received, and
       ``DROP_LATE`` reads 85
   * - before df9bf03
     - fails: the first C-plane message read from the store nine symbols
       late carries frame 37, subframe 1, slot 0, symbol 0 (the fields of the
       symbol 16 later) where frame 37, subframe 0, slot 0, symbol 12 is
       expected, and the next two are never sent

With this phase the draw (``signoff run signoff/fhtx.toml -j 3 --only
lock,design,bench,coverage,mutants``) catches 29 of 30 overall, with 2 proved
equivalent and 1 set aside, and 19 of 20 in control logic; the queue-3
mutant (draw index 24) is caught by ``store``. The bench took 89 s of the
sign-off's time at three jobs beside a twelve-thread route, and ``store``'s
own CPU time rose from about 1.6 s to 2.8 s. The one survivor left over all
modules is ``uplane_wanted[3]``, which has no effect at the ports.

The control draw's survivor is the partition's ``wr_credit`` reset, as above.

Partition survivors 26 and 98
-----------------------------

The partition's draw (``signoff run signoff/grid_bank.toml``, mutants) left
two survivors. Both were reproduced on copies of the RTL outside the
repository and run with Verilator as the configuration builds the bench. The
mutants check itself was not run again.

Survivor 98 has ``head == s[0]`` stuck at 1 in the clear of
``u_port.slot_valid[0]``, so every drain of the write buffer also clears slot
0. A write is lost only when both slots hold writes and slot 1 is the head.
A write waits in the buffer only while a read takes the same SRAM half, and
no case ever held two writes in one bank. The ``conflicts`` run now writes the
first slot of the next symbol twice, two cycles apart, the first time with the
data of another symbol. Lanes 0 and 1 meanwhile read layers 6 and 7 of the
symbol before at 8 bits, which puts two reads into the top half of bank 0 in
consecutive cycles every eight cycles. Bank 0 has taken an odd number of
writes by then, so slot 1 is the head. A one-PRB section reads the slot back.
Only one write time in eight holds both writes, so the time was found by
simulation (57 cycles after the U-plane release). A change in the walker's or
the partition's pipeline moves it.

Survivor 26 loads ``rt_data[139]`` as 1 instead of 0 in the return
register's idle branch (bit 135 of Yosys's 292-bit mux, which leaves out the
constant bits 7:4). The register takes that branch only at an edge after
which ``rt_valid`` is 0, and it holds its value only while ``rt_valid``
stays 0, so ``rt_data`` differs only while ``rt_valid`` is low. In the top,
``gather`` ANDs each bank's ``rt_data`` with that bank's ``rt_valid`` before
the merge, and nothing else reads ``rt_data``. No port of ``fhtx`` can show
the mutant, so it is equivalent there. At the partition's own pins it shows
in every idle cycle after a PRB, but ``fhtx_tb`` sees only the top's ports.
``tb/grid_bank_tb.sv`` is therefore added as an extra bench of the partition.
It writes two PRBs, reads them back at 12 bits (one from the write buffer),
checks their data and lanes, and checks that ``rt_data`` and ``rt_lane`` are
0 in every cycle in which ``rt_valid`` is low. An extra bench does not count
at a release, so survivor 26 stands there unless the partition gets a main
bench of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Unmutated RTL
     - Survivor 98
     - Survivor 26
   * - ``fhtx_tb``, ``+test=conflicts``
     - BENCH PASS
     - BENCH FAIL, U-plane packet 12 (symbol 0007fffa) differs from byte 33
     - BENCH PASS
   * - ``fhtx_tb``, the other eleven runs
     - BENCH PASS
     - not run
     - ``workload`` and ``latency`` run, BENCH PASS
   * - ``grid_bank_tb``, ``+test=idle_return``
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL, ``rt_data`` not 0 while ``rt_valid`` is low
   * - ``signoff run signoff/grid_bank.toml --only design,bench``
     - PASS, 15 of 15 bench items
     -
     -
   * - ``signoff run signoff/grid_bank.toml --only coverage``
     - PASS, lines 98.4%, branches 95.7% (the extra bench built and passed)
     -
     -

Restarts of the time conversion
-------------------------------

Two faults of the release unit at a strobe that restarts the conversion got
tests, and a third showed up in them. The ``stall`` run gained three
restarts (marks ``restart_1`` to ``restart_3``): six one-PRB sections of
radio unit 1, 2 or 3 wait behind both slow links, and the strobe comes 1 to
6 cycles after a transfer with a jump back by three. The ``store`` run gained
a jump back by 261 (``restart_far``), then a phase in which 60 one-PRB
sections of radio units 0 to 2 wait over six ended symbols while the count
is repeated, moved back by six and back by one more (``kept_slow_links``,
``restart_ahead``, ``restart_kept``, ``restart_again``).
``signoff run signoff/fhtx.toml --only design,bench`` on each RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``stall``
     - ``store``
   * - 0f6a307, before the mends
     - BENCH FAIL: sectionId 32 sent again with the next section's time
       (bytes 23 to 25 ``ea 20 01``, its own ``ea 20 00``), C-plane message
       34 never received
     - BENCH FAIL: unexpected C-plane packet of sectionId 36 with the fields
       of the new count plus 5 (``24 20 00``, its own ``25 10 04``)
   * - d4bef7a, stale marks and the strobe count of ended sections
     - BENCH FAIL: five U-plane packets of sections whose symbols had
       started before the restart, sent about 73 cycles after it
     - BENCH PASS
   * - 8287eeb, late marks kept through a restart
     - BENCH PASS
     - BENCH PASS

The whole bench passed on 8287eeb with the earlier phases of both runs. The
first mutation run on it (bench of caeea22) caught 29 of 30 and 17 of 20:
two new control survivors sat in the store's strobe count of one entry each
(94: entry 37's symbol at a restart, bit 5; 108: entry 28's symbol gate at a
restart), since the restarts then kept ended sections in a few entries only.
The phase with 60 waiting sections catches 108, and its repeated count
catches 94, which shows only if a restart checks a section while its symbol
still lies ahead. The CI trial at c606aad (``make ci`` in a clean clone):
bench 16 of 16, lines 98.6% and branches 96.9%, 29 of 30 caught over all
modules and 19 of 20 in control logic, the survivors being
``uplane_wanted[3]`` and the partition's ``wr_credit`` reset as before.

Weaknesses of these phases:

- The restart offsets are fixed at 1 to 6 cycles after a transfer. The old
  RTL showed the second C-plane message only at offsets 1 and 2 of link 0.
- The model's framer takes a C-plane release only when the previous message
  is done, while the RTL holds one more; they agree on the releases taken at
  these restarts, but other timings were not compared.
- The model keeps in place, at a restart, the C-plane release of a section
  that the walker has taken and then dropped as late, while the RTL
  withdraws it and offers it again in queue order, as the specification's
  Symbol time and Release state. The phase's stimulus avoids that case, so
  no test covers it.
- The 255-symbol limit of the strobe count is tested in the model only.
- Reaching store entries 28 and 37 rests on the store taking the lowest free
  entry, which the bench cannot see. The last entry of each queue and two
  unused entries hold no kept ended section in the phase.
- ``DROP_LATE`` and ``ZERO_SECTIONS`` are not checked after the new phases,
  because the model's two lane depths differ there.
