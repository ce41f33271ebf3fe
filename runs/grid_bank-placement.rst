Partition: placement and the scan-enable budget
===============================================

Runs: ``make grid_bank-place`` with ``flow/grid_bank/config.mk`` on the
partition RTL of commit 77c60e9, NUM_CORES=4, timing at SS (slow corner) with
the flip-flops already swapped to their scan twins, 5% derates, 10% on the
SRAM's typical-only view, 27 ps setup uncertainty and ideal clocks.

Run 1, first macro orientation. Three SRAMs faced away from the logic, which
the floorplan check rejected, and the placer's congestion estimate inflated
cells without cause::

   GPL-0042 ... 1827 (3.03%) tiles overflowed
   WNS -22.7 ps, TNS -3,447 ps

Run 2, SRAMs reoriented so that each column's two halves face each other and
the logic between the columns. Every failing path then ran from ``scan_en`` to
the scan-enable pins: its 600 ps input budget plus a four-level buffer tree to
2,600 pins took 264 ps::

   WNS -38.56 ps, TNS -5,100 ps
   global route: 0 overflow, 17.75% of M2 to M6 tracks used

``scan_en`` is 0 throughout functional operation and changes only while both
clocks run at the 100 MHz test rate, so the functional constraints hold it at
0 by case analysis and the shift mode times it (commit d4808b8). The placer's
routability mode was turned off, since the global router found no overflow.

Run 3, final settings::

   [INFO IFP-0107] Defining die area using utilization: 53.00% and aspect ratio: 1.73
   Design area 10559 um^2 55% utilization
   WNS 0, TNS 0, worst slack +161.1 ps after legalization

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - WNS at SS
     - -22.7 ps
     - -38.6 ps
     - 0 (worst slack +161 ps)
   * - TNS
     - -3,447 ps
     - -5,100 ps
     - 0
   * - utilization (cells, taps, macros)
     - 
     - 
     - 55.5%
   * - global route overflow
     - not run
     - 0
     - not run

The worst paths of run 3 are the ``rt_valid`` output (+162.5 ps against the
600 ps that the top takes), the exponent's fan-out into the shifters inside
``bfp_compress`` (+250.5 ps) and the inputs (+202.5 ps). No long path is left
in the RTL. Synthesis gave 12,845 cells, 11,951 without buffers, about 60% of
the planned 20,000; at ``RE_PER_CYCLE`` = 6 a quick Yosys count gave 9,212
against 10,156 at 12, so 12 stays. The die is 107.1 x 183.7 um.
