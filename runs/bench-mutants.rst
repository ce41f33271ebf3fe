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
