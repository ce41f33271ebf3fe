# Sumner-FHTX fronthaul transmit engine

`fhtx` is the downlink transmit engine of an O-RAN split 7.2x distributed unit:
it buffers the resource grid that the precoder writes, reads it back one
section at a time, compresses every PRB with block floating point and sends
U-plane and C-plane messages on two 256-bit AXI4-Stream links to the
fronthaul MAC. It is built in ASAP7 at 1,105.92 MHz as an L-shaped top level
and eight hardened `grid_bank` partitions of six 256x128 SRAMs each. The
specification, the interface, the plan, the design review and the integration
notes are in `doc/`; the runs and their records are in `runs/`.

![placed top level](runs/fhtx_placed.png)

The picture is run 15's placed top (commit 25a42d6), drawn by
`scripts/layout_picture.py`: the partitions grey, the notch for the MAC
hatched, the cells coloured by unit. No routed top exists on the required
outline yet.

**The design is not signed off.** The partition gives SIGNOFF PASS on its
own. The top has not been routed on the required outline; its open items are
listed below and in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles | partition sign-off run (bench), 7021e36 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | same run |
| Bench, coverage, mutants (top) | all runs; 90% lines and branches; 85% and 70% | 12 of 12 runs; 98.1% and 96.6%; 100% (30 of 30) and 95% (19 of 20) | `signoff --only lock,design,bench,coverage,mutants` in a clean-clone CI trial, c172eca |
| Partition cells | about 13,000 planned, 26,000 allowed | 12,839 synthesized, 15,883 routed | partition run 14, rebuilt at 7021e36 |
| Top cells of its own | about 54,000 planned, 108,000 allowed | 60,348 synthesized | run 15, 25a42d6 |
| Die area (goal) | at most 337,000 um2, 1.4:1 with a 40% x 45% notch | 336,579 um2, 686.45 x 490.32 um, 1.400, 40.0% x 45.0% | `make fhtx-check-outline`, run 15 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +28.5 ps at SS, hold +10.5 ps at FF, mutants 30 of 30 and 20 of 20 | `signoff run signoff/grid_bank.toml --record`, 606a1fe |
| Top placed, legalized, SS | WNS at least -45 ps | -0.8 ps | run 15, 25a42d6 |
| Top timing on the global route, SS | met at sign-off | setup -89.0 ps (clock gate enables fed by `desc_valid` and `gw_valid`), hold -28.2 ps, **open** | run 16, 0e96038 |
| Top hold delay cells | a few percent of the cells | 7,843 after the global route, 9.1% of 86,162 standard cells, **open** (trial 16c: 5.1%; run 14: 20,171) | run 16, 0e96038 |
| Top global route overflow | none | 0 (run 15c: 443) | run 16, 0e96038 |
| Top detailed route | no violations | 31 after twelve iterations, then stopped for memory in the thirteenth, twice, **open** | run 16, d6f6740 |
| Top sign-off | SIGNOFF PASS | not run on the required outline, **open** | |
| Flat timing, per-bank table | met at SS and FF | not measured on the required outline, **open** | |
| Skew across both levels | at most 45 ps at SS | not measured on the required outline, **open** | |
| Static drop | top 2%, partition 1% | partition 0.61% (VDD) and 0.48% (VSS); top not measured on its new grid, **open** | partition sign-off, 7021e36 |
| SLVT share | at most 32% at each level | partition 19.1%; top not measured on the required outline | `make measure`, 056be45 |
| Utilization | at most 70% | partition 56.6%; top not routed | partition sign-off, 7021e36 |
| Scan shift, 40 chains | every chain | partition's 4 chains pass on its routed netlist; top not routed | `make grid_bank-scan`, 7021e36 |

## Signed off and open

- Signed off: the partition `grid_bank` (SIGNOFF PASS on its own, whole
  run with `--record` at 606a1fe, `runs/grid_bank-signoff.rst`).
- Closed on the top: the RTL at full size and frozen, the bench, coverage and
  mutants, the four-state reset simulation, the constraints of both levels
  and modes, the outline of the requirements (`make fhtx-check-outline`
  passes 70 items), placement within 1 ps of the period (run 15), and a
  global route without overflow (run 16).
- Open on the top (each in `signoff/pending` with its best figure): setup
  on the global route (-89.0 ps in run 16, on the enables of clock gates
  that `desc_valid` and `gw_valid` feed), hold delay cells (9.1%), the
  detailed route (run 16's first stopped for memory at 31 violations),
  extraction and sign-off, flat timing and the per-bank table, skew across both levels,
  the static drop on the revised grid, DRC and LVS, the hand-off views of
  the top (`make views` needs the routed top), and release 1.0.
- Known weaknesses, with their bounds in `doc/integration.rst` (Known
  limitations): the long-cyclic-prefix release error (up to 576 cycles
  early), the symbol kept modulo 16, a skipped symbol read as written, an
  AHB access in its handshake at a core reset that ended OKAY in 196 of
  1,100 probes against the interface's ERROR, a handshake at the first
  edge of a core reset lost in the reset, and the six-cycle minimum core
  reset that holds for `hclk` at 400 MHz. The bench's `core_reset` run also
  applies a one-cycle core reset, shorter than the minimum that the
  interface sets, so that part of it checks behaviour outside the
  specification. One top control mutant survives (`runs/bench-mutants.rst`); the
  partition's survivor 26 is caught only by its extra bench, which does not
  count at a release.

## Release 1.0

Not made: the top is not routed on the required outline, so `make signoff`
from a clean checkout, `make views` for the top and the release notes are
still to come. `signoff run --release` gave SIGNOFF PASS on `grid_bank` at
7c32d48, and SIGNOFF FAIL on `fhtx` at 9ad9362, where lock, design, bench,
coverage, mutants and size passed and every layout check failed for want of
a routed database (`runs/grid_bank-signoff.rst`, `runs/fhtx-route-15.rst`).

## Required tools

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS
is signed off. Where it does not measure a figure (SLVT share, the top's
utilization outside its partitions, skew across both levels, flat timing,
scan shift), the project's own scripts of `make measure` and `make *-scan`
stand in. The flow uses OpenROAD with OpenROAD-flow-scripts and its ASAP7
platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog
and Python 3 with pytest.

## Test command

    bash .ci/run

It installs pytest if missing and runs `make ci`: the model's tests, the
partition placed and checked, the top synthesized and floorplanned with its
outline checked, `signoff run --early` on both levels, `signoff run --only
lock,design,bench,coverage,mutants` on the top, and the four-state reset
simulation.

## Build targets

| Target | What it does | Results |
|---|---|---|
| `make` | the partition to GDS and its views, then the top to GDS | `build/grid_bank`, `build/fhtx` |
| `make signoff` | `make`, then `signoff run` on both levels, `make measure`, the scan shift simulations and the four-state reset simulation | `build/signoff/` |
| `make views` | hand-off views of both levels: GDS, abstract LEF, Liberty at SS, TT and FF (a session each, from constraints without a driving cell), netlist, SPEF, SDC for `func` and `shift` | `build/grid_bank/views`, `build/fhtx/views` |
| `make measure`, `make measure-fault` | SLVT share, utilization, skew and insertion across both levels, flat timing at SS and FF with the per-bank table; the fault targets must fail | `build/measure/` |
| `make grid_bank-scan`, `make fhtx-scan` | a pattern through every scan chain of the final netlists | `build/scan/` |
| `make fhtx-check-outline` | the floorplan check of the top's outline | standard output |
