Bench: idle timing outside the read latency
===========================================

Run: ``signoff run signoff/fhtx.toml --only lock,design,bench``, on the RTL of
commit a851142 with the bench of 8b1c8fc.

The ``latency`` run failed. The bench took the specification's first figure
for the idle path, eight cycles from the U-plane release to the beat that
carries the first PRB byte, and so read the latency as 13::

   link 0 symbol 00001232: release 4401, first beat 4421, first data beat 4422, read latency 13, bank 0
   bank 0: read latency 13 to 13 over 3 sections

The eight cycles had been written before the units existed. The units'
own simulations gave the stages outside the read path: 7 cycles in the
release unit (inputs registered, the store's shared read port, the output
register), 4 from the release handshake to the walker's request register, 1
through the lane buffer and 2 in the framer, 14 in all. Every bank showed the
same total of 21 cycles, so the read path itself was the same for all eight.

The specification now states the 14 cycles stage by stage (the plan, Idle
timing), and the bench subtracts them. The rerun, at commit 1280c84, passed
with ``bench_read_latency_max=7 bench_read_latency_min=7``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - read latency, every bank
     - 13 (bench constant 8)
     - 7 (bench constant 14)
   * - ``symbol_cycles``
     - 1,310
     - 1,311
