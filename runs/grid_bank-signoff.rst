Partition: clock tree, routing and full sign-off
================================================

Run: ``make grid_bank`` and ``signoff run signoff/grid_bank.toml --record``,
flow of this commit, RTL of cf02ae5, NUM_CORES=4. Verdict: SIGNOFF PASS.
Figures through the SRAM rest on its typical-only view and are estimates.

The first clock-tree run missed hold: the tree builder put the six SRAM clock
pins and eight clock gates on one macro tree (``Clock net "clk" for macros has
14 sinks``), and hold repair stopped at ``RSZ-0060 Max buffer count reached``
with -22.5 ps on 1,642 endpoints. The SRAM clock pins are now taken off before
the tree and hung on their own branches from the trunk, about 85 ps ahead of
the registers at SS, clock wires are estimated on M5, and hold repair keeps a
15 ps margin (10 ps left +4.3 ps at sign-off, less than flat timing may take).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Utilization
   * - placed
     - +68.8
     - 
     - 
     - 
     - 55.0%
   * - clock tree
     - +9.3
     - +13.5
     - 
     - 
     - 57%
   * - global route
     - +4.4
     - +15.0
     - 0
     - 
     - 56.6%
   * - sign-off, extracted
     - +8.2 (SS)
     - +11.0 (FF)
     - 
     - 0
     - 56.6%

Register skew 31.6 ps, mean insertion 240.7 ps at SS; four scan chains of
650, 650, 650 and 649 flops pass ``make grid_bank-scan`` (4 passed), and the
broken-chain copy fails as intended. The outputs ``rt_data[7:4]`` are the
reserved zero bits of udCompParam, listed under ``[[allow]]``.

The full run was repeated on the unchanged layout with the RTL and bench of
commit 056be45 and the closing reset check of the next commit, because the
bench, coverage and mutants run the whole design's RTL and the top's
``levels`` check wants a partition run on the same RTL: SIGNOFF PASS again,
setup +8.2 ps at SS, power 50.6 mW (``signoff run signoff/grid_bank.toml -j 3``,
37 minutes).

Run 14: the partition with its port budgets
-------------------------------------------

The partition was implemented again from synthesis with the budgets of the
specification's Partition budgets: a 60 ps maximum transition at every input,
carried into the views' Liberty as ``max_transition`` on each input pin, and a
30 ps minimum input delay in both modes (``make grid_bank-views`` at commit
78bacee, 78 minutes at four threads; the constraints and configuration are those
of commit 3729036, the later commits change only comments of its scripts). Its
whole sign-off run with ``--record`` (``signoff run signoff/grid_bank.toml -j 4
--record`` at a1f0e8f, 18 minutes) gave::

   SIGNOFF PASS grid_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 14
   * - setup slack, SS, extracted
     - +8.2 ps
     - +28.5 ps
   * - hold slack, FF, extracted
     - +11.0 ps
     - +10.5 ps
   * - hold delay cells
     - 2,104
     - 1,864
   * - cells in the final netlist
     - 16,157
     - 15,883
   * - detailed-route violations
     - 0
     - 0
   * - power
     - 50.6 mW
     - 50.6 mW

The minimum input delay took 240 hold delay cells out, not all of those on
the inputs: a request input still reaches the request gate's enable through
an HB4 delay cell, because the gate's clock arrives later than the registers'
mean, against which the budget counts. This run also repeats the partition's
whole sign-off on the RTL of the current commit, which the top's ``levels``
check wants.

The partition was rebuilt on a new machine with the same flow and RTL
(``make grid_bank-views``). Its whole run with ``--record`` at 7021e36 gave
SIGNOFF PASS with the same figures (setup +28.5 ps at SS, hold +10.5 ps at
FF). At 606a1fe, with the ``conflicts`` case and the extra partition bench of
``runs/bench-mutants.rst``, it gave SIGNOFF PASS again, mutants 30 of 30 and
20 of 20. ``make grid_bank-scan`` on the rebuilt netlist passed all four
chains.

``signoff run signoff/grid_bank.toml -j 4 --release`` at 7c32d48 gave
SIGNOFF PASS (28 passed); the report's release flag is set and no check was
left unrun.

Rebuilt again on a new machine at dfa79fb (``make grid_bank-views``, the
partition's flow files changed since 606a1fe in comments only), ``signoff run
signoff/grid_bank.toml -j 4`` gave SIGNOFF PASS, 28 passed, with the same
figures: setup +28.5 ps at SS, hold +10.5 ps at FF, 1,335 symbol cycles and a
read latency of 7.

Rebuilt once more on a new machine at fb3f9a5 (``make all``, the partition's
flow files unchanged since dfa79fb), ``signoff run signoff/grid_bank.toml -j 4
--record`` gave SIGNOFF PASS, 27 passed (record not applicable, since it
writes the figures), with the same figures: setup +28.5 ps at SS, hold +10.5
ps at FF, 1,335 symbol cycles, a read latency of 7 and 50.57 mW. The row it
wrote to ``signoff.csv`` equals the committed one.

Rebuilt on a new machine at 0569b79 (``make grid_bank grid_bank-views``; the
partition's RTL and flow files are unchanged by the top's mends of df9bf03),
then signed off with the top's bench of c39c212, which the partition's bench
check runs: ``signoff run signoff/grid_bank.toml -j 4 --record`` gave SIGNOFF
PASS, 27 passed, with the same figures (setup +28.5 ps at SS, hold +10.5 ps
at FF, 12,839 synthesized cells, 1,335 symbol cycles). ``signoff.csv`` gains
the figures of the bench's new phases (the jumps of the ``limits`` run, the
core reset of the ``core_reset`` run and the slow link of the ``stall`` run).
A first attempt at 0569b79 with the mends still uncommitted failed on the
bench's ``cplane`` and ``late_write`` runs, whose early writes the new grid
order rule no longer learns; their stimulus was moved in df9bf03.

Signed off again on the same build with the top's bench of 3615136, whose
``store`` run gained a phase: ``signoff run signoff/grid_bank.toml -j 3
--record`` gave SIGNOFF PASS, 27 passed, with the same figures (setup +28.5
ps at SS, hold +10.5 ps at FF, 1,335 symbol cycles, 50.57 mW).
``signoff.csv`` gains the two marks of the new phase.

Signed off again on the same build with the top's RTL of 8287eeb (the
release unit's restart mends of d4bef7a and 8287eeb) and the bench of 6c0b29f, whose ``stall``
and ``store`` runs gained phases: ``signoff run signoff/grid_bank.toml -j 3
--record``, into ``build/signoff/grid_bank``, gave SIGNOFF PASS, 27 passed,
with the same figures (setup +28.5 ps at SS, hold +10.5 ps at FF, 12,839
synthesized cells, 1,335 symbol cycles). ``signoff.csv`` gains the marks of
the new phases (``restart_1`` to ``restart_3``, ``restart_far``,
``kept_slow_links``, ``restart_ahead``, ``restart_kept`` and
``restart_again``).

On a second machine, the partition rebuilt from an empty folder by ``make
signoff`` at 1c7fd6d (run 26) gave SIGNOFF PASS from ``make signoff``'s own
step (``signoff run signoff/grid_bank.toml -j 4``), 28 passed, record 59 of
59 passed, with the same figures (setup +28.5 ps at SS, hold +10.5 ps at FF,
drop 0.61%); the partition's scan shift passed 4 of 4 chains, and with a
chain cut 3 of 4, as it must (``fhtx-route-26.rst``).
