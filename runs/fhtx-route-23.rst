Run 23: the top laid out again after the mends of df9bf03
==========================================================

The machine was replaced again and no build folder survived. The partition
was rebuilt from the committed files (its RTL is unchanged by df9bf03), and
the top was laid out again from synthesis with ``make fhtx`` on the RTL of
df9bf03 (eight threads to the global route, twelve for the detailed route).
The supply grid and every flow script are those of run 22. Timing is at SS
unless a line says otherwise.

Synthesis
---------

The mends add about 1,750 flip-flops to the release unit and the section
store, which now carry each section's symbol, a past flag and the 17 bits of
time fields captured at the end of its symbol, and a window check to the grid
write port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (fb3f9a5)
     - Run 23 (df9bf03)
   * - Top cells, synthesized
     - 60,348
     - 68,956
   * - Setup after the tree
     - -2.06 ps (TNS -27.9 ps)
     - -35.73 ps (TNS -264.7 ps)
   * - Hold after the tree
     - -1.23 ps
     - +4.53 ps
   * - Hold delay cells at the tree
     - 4,554
     - 4,061
   * - Clock groups, mean arrival after the tree
     - 2,388, 882.8 to 925.5 ps
     - 2,581, 838.3 to 875.3 ps
   * - Global route: setup, hold
     - -15.81 ps (TNS -173.6 ps), +4.20 ps
     - -21.76 ps (TNS -573.4 ps), +3.81 ps
   * - Global route overflow
     - 0
     - 0

Before the post-tree repair the worst paths were the write data broadcast
to ``u_bank4`` (``wr_data[222]``, -259.9 ps) and the new release logic
(``u_release.ur_section[185]``, the store entries' clock gates), with 1,672
failing endpoints; the repair brought them to -35.7 ps. The global route's
repair ended at ``u_release.hold[44]`` (-12.5 ps before its hold rounds).

Detailed route
--------------

The detailed route (twelve threads) was still running when the session's
work had to land, so it has no result. Its violations after the first
iterations, against run 22's::

   iteration        0       1       2
   run 23      57,775  15,262  13,911
   run 22      49,229  13,276  11,671

For most of its first hour it shared the machine with the partition's
sign-off, a clean-clone CI trial and the handshake simulation, so its time
is not comparable with run 22's.

Not run on this layout
----------------------

No sign-off of the top, ``make measure``, scan shift or four-state reset
simulation of the netlist was run on this layout by the landing, because the
detailed route had not finished. The router violations on the supply's via
stacks (run 22) are expected again, since the grid is unchanged: a scratch
trial of fewer cuts a stack (``-max_columns 2`` on the M2 to M7 connection),
measured with the static drop analysis on a scratch placement of fb3f9a5's
RTL, was not conclusive, because ripping up and rebuilding the grid in one
session also removed its M9 pins and changed the sources (the unchanged grid
read 3.04% that way against 1.32% as built), so the grid was left as it was.
