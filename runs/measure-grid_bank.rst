Partition: the project's own measurements
=========================================

Run: ``make measure MEASURE_LEVELS=grid_bank`` and ``make measure-fault`` on
the routed partition of commit a557c61 (its layout is unchanged since), with
the scripts of this commit. The figures are those that ``signoff`` does not
give: the SLVT share, skew and insertion across the levels, and flat timing
from the final netlist and its extracted parasitics in OpenSTA, one corner a
session::

   PASS slvt grid_bank: 19.14% SLVT of 16157 standard cells, at most 32%
   PASS utilization grid_bank: core utilization 0.5664 (cells, taps and macros over the core), at most 0.70
   PASS clocks clk: skew 29.7 ps among 2599 registers of every level, at most 45 ps; insertion delay 278.5 ps
   PASS flat timing setup SS: WNS 8.1 ps, TNS 0.0 ps
   PASS flat timing hold SS: WNS 31.2 ps, TNS 0.0 ps
   PASS flat timing setup FF: WNS 141.0 ps, TNS 0.0 ps
   PASS flat timing hold FF: WNS 11.0 ps, TNS 0.0 ps

The partition's own sign-off reads 31.6 ps of skew, setup +8.2 ps at SS and
hold +11.0 ps at FF, so the flat scripts agree with it within 2 ps. The
utilization of 56.6% is also sign-off's figure.

Each script failed on a bad input, as the fault targets require::

   FAIL slvt grid_bank: 100.00% SLVT of 16157 standard cells, at most 32%
   FAIL slvt grid_bank: no standard cell found
   FAIL utilization grid_bank: core utilization 0.5664 (cells, taps and macros over the core), at most 0.10
   FAIL utilization grid_bank: 0 rows, 12839 standard cells, free core 0.0 um2
   FAIL clocks clk: skew 29.7 ps among 2599 registers of every level, at most 1 ps; insertion delay 278.5 ps; report_clock_skew 218.4 setup, 137.9 hold
   FAIL flat timing: missing input build/measure/fault/missing.spef
   FAIL flat timing: 8549 loaded drivers have no parasitics and 0 have some, such as rd_lane, rd_row[0], rd_row[1], rd_row[2], rd_row[3]
   FAIL distance: no instance matches ^u_gather/no_such_register

None of these scripts has run on the top yet, because the top is not
routed. Their top-level paths (linking the eight partition copies, reading
each copy's SPEF with ``-path``, the per-bank table) were exercised only on a
stand-in built from the real floorplan with placement-estimated parasitics,
which is not committed.
