Run 14: the required outline through the tree and the first global route
========================================================================

Run 14 is the first top run on the outline that the specification's
Floorplan fixes (686.448 x 490.32 um, notch 40% of the width and 45% of the
height, the 80 um spine beneath the notch), with the partition of its own run
14 (the port budgets of 3729036) and the flow of a1f0e8f, unchanged in its
scripts at bea6473. It ran ``make build/fhtx/results/asap7/fhtx/base/5_1_grt.odb``
with no setting on the command line. The figures are the tool's lines as read
during the run; its build folder was lost with the machine before the
global-route step ended, so no database, congestion map or picture of it is
kept, and its global-route step was not run to its end.

Placement and the tree
----------------------

Global placement took 555 s. ``gate_clones.tcl`` split 108 clock gates whose
registers spread over more than 80 um (half perimeter) into 382 clones by
location; a placement trial at 40 um (14a, on the previous views) had split
162 gates into 1,388, which is why the committed span is 80 um.
``post_global_place.tcl`` moved 265 south-pin buffers to the central
channel's mouth at the spine.

The tree stage took 53 minutes. The balance brought 2,362 leaf groups from
793.9 to 941.4 ps at SS to 931.5 to 969.3 ps with 2,315 balancing buffers;
the hold repair then added 20,171 delay cells. After the tree: setup
-205.4 ps at SS, hold -22.6 ps.

First global route
------------------

::

   overflow 12,806: M2 7,400, M4 3,330, M6 1,241, M7 835
   setup -414.2 ps (SS), hold -70.7 ps

Cause: 10,160 of the 12,806 lay over bank 3, where the top has no capacity on
the layers below M7, on about 71 nets. The floorplan blocked the channels
and margins only from 8 um above the die's edge, and nothing blocked the
strip of the die's edge beneath the bottom row (y 0 to 6 um). Global placement
put bus-interface and descriptor logic in that strip beneath bank 3 (for
example the load of ``hsel`` at x 476.8, y 2.2 um), and the maximum-wire-length
repair (``post_resize.tcl``) strung repeaters from the central channel
(x about 357 um) across bank 3 to the channel east of it (x about 468 um).
The release logic (``u_release``) also lay beneath the notch, x 470 to 480 um
in the spine.

Fix (916ba93): every gap of the bottom row but the central channel is blocked
from the die's edge, and the strip beneath the bottom row is blocked from
x 0 to bank 4's east edge but for the central channel's mouth, where the
south pins and their buffers lie. Run 15 repeats the run with it.

Placement trial 15a with the fix (not recorded as a run)
--------------------------------------------------------

A scratch placement of 916ba93 on the partition's early views (placed, with
estimated wires; set on the command line, so not a run of the table) split
111 clock gates into 352 clones and moved the same 265 south-pin buffers.
Legalized, with estimated wires at SS, it gave setup -825.1 ps (TNS
-20,822 ps) on ``clk`` and -238.4 ps on the ``hclk`` to ``clk`` register
read-back (``u_regs.read_back``, a maximum-delay path). The worst path, from
``u_release.strobe_time[30]`` to ``u_release.u_clock.time_valid``, runs
through 16 repeaters and cells between x 357 and 586 um and y 4 and 204 um.
Global placement left such cells over banks 3 and 4 (``_91684_`` at x 436.4,
y 34.1 um, on bank 3), and legalization then moved them to the nearest free
sites: the strip beneath the bottom row, which the blockage no longer guards
once post_global_place.tcl turns it soft, and the channels on each side of
bank 3. The fix of 916ba93 is therefore not enough. Still to do: keep the
strip and channel blockages hard through legalization, or pad the partitions
in global placement, and place again before any tree is built.
