# Sumner-FHTX fronthaul transmit engine

`fhtx` is the downlink transmit engine of an O-RAN split 7.2x distributed unit:
it buffers the resource grid that the precoder writes, reads it back one
section at a time, compresses every PRB with block floating point and sends
U-plane and C-plane messages on two 256-bit AXI4-Stream links to the
fronthaul MAC. It is built in ASAP7 at 1,105.92 MHz as a top level and eight
hardened `grid_bank` partitions of six 256x128 SRAMs each. The design is
specified in `doc/plan.rst` and `doc/interface.rst`; review findings and their
tests are in `doc/design_review.rst`.

![placed top level](runs/fhtx_placed.png)

The picture is the top after placement (run 5 of runs/runs.rst): the L
outline with the notch for the MAC blocked, five partitions in the bottom row
and three mirrored west of the notch, and the spine between them.

The design is **not signed off**. Both levels are placed. The top misses its
placed timing target and its global route overflows, and no full `signoff
run` has been made at the top. The partition `grid_bank` has been routed to
GDS and gives SIGNOFF PASS on its own (runs/grid_bank-signoff.rst). What is open is listed under Status.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles, to the last beat on the link | bench `test=workload`, cf02ae5 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | bench `test=latency`, cf02ae5 |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, cf02ae5 |
| Coverage, lines and branches | 90% | 97.6% and 96.0% | `signoff --only coverage`, cf02ae5 |
| Mutants, all and control | 85% and 70% | 96.7% and 95% | `signoff --only mutants`, cf02ae5 |
| Partition cells, synthesis | about 20,000 planned | 12,845, 11,951 without buffers | runs/runs.rst run 3, d4808b8 |
| Top cells of its own, synthesis | about 18,000 planned, 54,000 allowed | about 60,000 with buffers (not yet judged by `signoff`) | runs/runs.rst run 5, 1f4fb39 |
| Partition placed WNS at SS | at least -45 ps | 0 (worst slack +161 ps) | runs/runs.rst run 3, d4808b8 |
| Partition utilization | 53% at the start | 55.5% after placement | runs/runs.rst run 3, d4808b8 |
| Top WNS at SS, global placement | at least -45 ps | -29.2 ps | runs/runs.rst run 5, 1f4fb39 |
| Top WNS at SS, legalized | at least -45 ps | -193.9 ps, **open** | runs/runs.rst run 5, 1f4fb39 |
| Top global route overflow | none | 371,573, **open** | runs/runs.rst run 5, 1f4fb39 |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | `grid_bank`: SIGNOFF PASS (+8.2 ps setup, +11.0 ps hold, runs/grid_bank-signoff.rst); `fhtx`: not run, **open** | this commit |

`RE_PER_CYCLE` is 12. The partition came out at about 60% of its estimate,
and a quick count at 6 gave fewer cells still (9,212 against 10,156), so 12 is
the nearer to 20,000 cells.

## Status

- Closed: the specification, the reference model, the RTL at full size, the
  bench with all twelve runs, coverage and mutants, the four-state reset
  simulation, the constraints of both levels and modes, the partition through
  placement with its checks and early sign-off, the top's floorplan.
- Open: the top's placed timing (the descriptor port and the symbol clock's
  `time_valid` fan-out, see runs/fhtx-placement.rst), the top's global-route
  overflow, scan stitching, clock tree, routing and GDS of the top, the full
  sign-off runs, flat timing and the hand-off table.
- Known weaknesses: a symbol that the precoder skips reads as written; the
  store keeps a section's symbol modulo 16; with the nominal symbol length a
  release can come up to 576 cycles early in a long-cyclic-prefix symbol; the
  top's own cell count is above its plan of 18,000.

## Required tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also uses OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform (`$FLOW_HOME`), Yosys, Verilator,
Icarus Verilog and Python 3 with pytest.

## Test command

    bash .ci/run

which installs pytest if missing and runs `make ci`: the model's tests, the
partition through global placement with its constraint, placement, supply and
floorplan checks, `signoff run --early` on the placed partition and on the
synthesized top, `signoff run --only lock,design,bench,coverage,mutants` on
the top, and the four-state reset simulation.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench, the SRAM model, the four-state reset bench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/cases/` | generated bench cases (`python3 model/generate.py`) |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan and check scripts driving OpenROAD-flow-scripts |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and records of the runs that decided something |
