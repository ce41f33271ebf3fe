Run 25: ``make signoff`` from a clean checkout
================================================

Both levels were built from nothing on a new machine, with ``build/`` an
empty folder, the way ``make signoff`` builds them: first from the committed
files of 6bd0db2, then from those of fb9dccd. The RTL is that of 8287eeb,
as in run 24. Timing is at SS unless a line says otherwise.

Partition
---------

``make`` built the partition in 33 minutes at four threads. It has 15,883
standard cells without taps, the count of run 23's partition, and the
flow's final report gives setup +31.6 ps and hold +10.5 ps. The views were
written a corner a session, as ``make grid_bank-views`` does.

The global route step stops at 6bd0db2
--------------------------------------

The top's synthesis gave 79,928 cells, as in run 24. The tree stage took 40
minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24 (8287eeb's flow)
     - Run 25 (6bd0db2's flow)
   * - Clock groups, mean arrival after the tree
     - 2,935, 808.8 to 919.6 ps
     - 2,935, 808.8 to 919.6 ps
   * - Setup after the tree
     - -37.63 ps (TNS -67.2 ps)
     - -41.45 ps (TNS -130.2 ps)
   * - Hold after the tree
     - -6.74 ps
     - -7.02 ps
   * - Hold delay cells at the tree
     - 4,239
     - 4,235

The tree stage no longer frees the delay cells for setup repair (54e80f9),
which is the only change to its inputs since run 24.

The global route step's first route had no overflow, with setup -28.37 ps
and hold -38.26 ps on its parasitics. The step then stopped in
``repair_design``, 20 minutes in, as from the clean checkouts of 6bd0db2 on
which it was first met::

   [ERROR GRT-0183] Net _001464_: heap underflow during 3D maze routing.
   Error: global_route_step.tcl, 67 GRT-0183

With the global route as the source of parasitics, the resizer routes each
net that it changes at once by an incremental route. A scratch session
(not committed) ran the step's commands on the same ``4_cts.odb`` up to
``repair_design``, met the same stop, and then listed the net:

- ``_001464_`` joins ``u_release.ur_section[4]`` at (455.4, 268.1) um, 1.6
  um below the notch's south edge (y 269.73 um), to an inverter beside it
  and to the scan input of ``u_framer1.tdata[13]`` at (408.5, 382.1) um,
  west of the notch (x 411.9 um);
- ``repair_design`` had split it with the repeater ``wire79378`` at (409.0,
  328.6) um, 2.9 um west of the notch's west edge, so that the net's new
  part runs around the notch's south-west corner;
- no cell lay in the notch or over a partition.

Why the incremental route finds no path for that net, where the full route
found one for the net before the split, was not traced further.

A first change lifted the notch's M7 obstruction while the repairs ran. It
was stopped before its repairs ended, once the scratch session showed that
no cell lay in the notch, and was not committed.

The step at fb9dccd
-------------------

The step's repairs now judge the nets that they create or change on
placement estimates, and every other net on the first route's parasitics,
written to SPEF and read back for each corner. No incremental route runs in
the step: the repaired database is legalized and routed again in full by
the next session, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - First route: overflow, setup, hold (the router's parasitics)
     - 0; slack not recorded
     - 0, -28.37 ps, -38.26 ps
   * - The same route read back from SPEF
     - not used
     - -19.84 ps, -37.81 ps
   * - Repairs
     - on the router's parasitics, not recorded
     - ``repair_design``: 452 buffers in 191 nets; setup repair: 20
       buffers, 70 cells resized, to +0.03 ps; 328 delay cells in three
       rounds, 57 endpoints left under the 8 ps margin (worst -8.65 ps)
   * - Second route: overflow, setup, hold
     - 0, -18.03 ps (TNS -693.9 ps), -8.41 ps
     - 0, -20.37 ps (TNS -1,099.7 ps), -8.56 ps
   * - Clock groups after the second route
     - not recorded
     - 2,935, 798.4 to 926.5 ps, median 894.5 ps

The first route's parasitics read back from SPEF give 8.5 ps less setup
miss on the worst path than the router's own parasitics did; 1,600 drivers
that the SPEF does not hold are estimated from placement. A scratch session
(not committed) gave the same -19.84 ps with and without the scan enable's
case analysis. The repairs ran on the SPEF figures. The cause was traced on
run 26 (``fhtx-route-26.rst``): the SPEF's cap lines leave out the wire
capacitance at the pins, which its net totals hold.

Detailed route
--------------

``make signoff`` went on to the detailed route (index 9 at twelve
threads): 1 h 25 min, peak 27.0 GB, ending with 76 violations (run 24:
88). Violations after each iteration::

   run 24: 47,978  14,725  12,688  1,363  547  272  163  133  123   88
   run 25: 61,521  15,944  13,793  1,375  384  221  181   85   76   76

The report holds 33 shorts, 27 end-of-line keep-outs, 5 cut spacing
tables, 4 cut shorts, 4 end-of-line spacings and 3 metal spacings; six of
its lines name VDD or VSS.

ECO stage, up to the landing
----------------------------

The flow's make then started the ECO stage (``eco.tcl`` of 2c18ac3, as in
run 24c) on this route. Its figures up to its whole route::

   extraction:      setup -99.29 ps (TNS -39,702.6 ps), hold -20.28 ps
                    (run 24c: -90.97 ps and -22.63 ps on run 24's route)
   balance:         groups 749.5 to 945.0 ps on the extraction, balanced
                    to 932.3 ps with 546 buffers (run 24c: 574)
   repair_design:   153 buffers on 151 nets
   setup repair:    1,663 endpoints, 186 buffers, 1,689 cells resized
                    (1,266 to another threshold)
   hold repair:     101 delay cells
   on estimates:    setup -55.81 ps, hold +6.00 ps (run 24c: -20.3 ps)
   legalization:    4,348 cells new or changed, 108,024 wires destroyed

The stage's new global route took 15 min 34 s, with no overflow. The stage was in its whole
detailed route at the landing, which ended the run. Its whole route, the threshold swaps, the final stages, both levels'
sign-off, ``make measure`` and the simulations of ``make signoff`` have
not run on this build.
