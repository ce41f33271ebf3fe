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
