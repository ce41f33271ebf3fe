Run 26: ``make signoff`` from a clean checkout on a second machine
===================================================================

The machine that held run 25's build was replaced, and ``build/`` was an
empty folder on the new one. ``make signoff`` ran there from the committed
files of 1c7fd6d (the flow of fb9dccd), and from the global route step on
from those of 42bb44f. The RTL is that of 8287eeb, as in runs 24 and 25.
Timing is at SS unless a line says otherwise.

Partition and its sign-off steps
--------------------------------

``make`` built the partition at four threads in about an hour, with a
clean-clone trial of the landing checks (``bash .ci/run``, EXIT=0 in 32
minutes) run beside it at low priority for the first half. It has 15,883
standard cells without taps, and the flow's final report gives setup +31.6
ps and hold +10.5 ps: the figures of runs 23 and 25. The views were written
a corner a session.

The partition's steps of ``make signoff`` ran beside the top's flow, by the
commands that ``make signoff`` runs after ``make``::

   make -k signoff-grid_bank grid_bank-scan grid_bank-scan-broken signoff-reset signoff-ahb

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/grid_bank.toml -j 4``
     - SIGNOFF PASS grid_bank: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, goals, faults; record 59 of 59 passed; setup +28.5
       ps at SS, hold +10.5 ps at FF, drop 0.61%; 18 min
   * - partition scan shift
     - 4 passed, 0 failed
   * - partition scan shift, chain cut (must fail)
     - 3 passed, 1 failed, as required
   * - four-state reset simulation
     - RESET_X PASS
   * - register handshake across the reset
     - AHB_RESET PASS, 96 jobs

The make that ran them ended with EXIT=0.

The top up to the global route step
-----------------------------------

The top's synthesis gave 79,928 cells. The tree stage took 91 minutes on
this machine (run 25: 40) and ended with setup -41.45 ps (TNS -130.2 ps)
and hold -7.02 ps, as in run 25.

The global route step of 1c7fd6d (that of fb9dccd) repeated run 25's
figures on this machine: first route without overflow in 22 min 52 s, setup
-28.37 ps and hold -38.26 ps on the router's parasitics, -19.84 ps and
-37.81 ps on the same route read back from SPEF; ``repair_design`` 452
buffers in 191 nets, setup repair 20 buffers and 70 cells resized, 328
delay cells in three rounds, and +0.03 ps and -8.65 ps on the step's
parasitics. ``repair_design`` ended without GRT-0183. The step's second
route was stopped before it ended, for the change below.

The SPEF read-back
------------------

Two scratch sessions (not committed) traced why the first route, read back
from SPEF, timed 8.5 ps better than on the router's own parasitics. The
first repeated the step's commands on the same ``4_cts.odb`` and wrote the
same SPEF; the second read that SPEF back on the same placement.

- Each net's ``*D_NET`` line holds the router's wire capacitance: 0.664 fF
  for ``_009911_``, as ``report_net`` gives on the router's parasitics.
- Its ``*CAP`` lines hold less: 0.578 fF for ``_009911_``. Over all
  107,231 nets they sum to 334,000 fF against 345,500 fF, 3.33% short;
  every net is short, the median net by 11.7%, and a net whose two pins
  share one grid cell by half.
- Read back with each net's shortfall put on its pins, in proportion to the
  resistance that joins each pin to the net, the first route gives setup
  -28.40 ps (TNS -3,137.3 ps) and hold -38.26 ps, against -28.37 ps and
  -38.26 ps on the router's parasitics. As written it gives -19.84 ps (TNS
  -944.7 ps) and -37.81 ps.

So the SPEF that ``estimate_parasitics -global_routing -spef_file`` writes
leaves the wire capacitance at the pins out of its cap lines, and the
step's repairs aimed at a setup figure 8.5 ps better than the route's.
Since 42bb44f the step puts each net's shortfall back on its pins
(``scripts/spef_pin_caps.py``) before it reads the SPEF. The script stops
on an unparsed line, a net without ``*END`` and a net whose cap lines
exceed its total; it was seen to stop on a SPEF with a value replaced by
text and on one with no nets.

The step at 42bb44f
-------------------

``make signoff`` was started again at 42bb44f on the same build; ``make``
found the partition, its views and the tree up to date and ran the top
from the global route step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (fb9dccd), and run 26 at 1c7fd6d
     - Run 26 at 42bb44f
   * - First route: overflow, setup, hold (the router's parasitics)
     - 0, -28.37 ps, -38.26 ps
     - 0, -28.37 ps, -38.26 ps (20 min 13 s)
   * - The same route as the step reads it
     - -19.84 ps, -37.81 ps (SPEF as written)
     - -28.40 ps, -38.26 ps (3.33% of the wire capacitance put back on
       the pins)
   * - ``repair_design``
     - 452 buffers in 191 nets
     - 456 buffers in 196 nets
   * - Setup repair
     - 20 buffers, 70 cells resized, to +0.03 ps
     - 26 buffers, 189 cells resized (148 to another threshold), 8
       buffers removed, to +0.23 ps (7 min 20 s)
   * - Hold repair
     - 328 delay cells, 57 endpoints left under the 8 ps margin, worst
       -8.65 ps
     - 327 delay cells, 28 endpoints left, worst -8.56 ps
   * - Second route: overflow, setup, hold
     - 0, -20.37 ps (TNS -1,099.7 ps), -8.56 ps
     - 0, -18.31 ps (TNS -793.1 ps), -8.56 ps
   * - Clock groups after the second route
     - 2,935, 798.4 to 926.5 ps, median 894.5 ps
     - 2,935, 798.4 to 925.4 ps, median 894.0 ps

The repairs now start from the route's own miss. The second route, on the
database legalized and routed again in full, reads 18.5 ps worse than the
repairs' end; where those 18.5 ps come from was not traced. The detailed
route started after it at twelve threads and was stopped at the landing,
before it ended.

Not run on this machine
-----------------------

The detailed route did not end, and the ECO stage, the final stages, the
top's sign-off, ``make measure`` and the top's scan shift simulations did
not run on this build. On this machine the tree stage took 91 minutes
against run 25's 40, and the global route step 36 to 38; the detailed route (1 h
25 min in run 25) and the ECO stage (2 h 15 min in run 24c) would have ended
after the landing. ``make signoff`` from an empty folder takes longer than
one working session on either machine, so it ends only where a later
session finds this build again.
