# Sumner-FHTX fronthaul transmit engine

`fhtx` is the downlink transmit engine of an O-RAN split 7.2x distributed unit:
it buffers the resource grid that the precoder writes, reads it back one
section at a time, compresses every PRB with block floating point and sends
U-plane and C-plane messages on two 256-bit AXI4-Stream links to the
fronthaul MAC. It is built in ASAP7 at 1,105.92 MHz as an L-shaped top level
and eight hardened `grid_bank` partitions of six 256x128 SRAMs each. The
specification, the interface, the plan, the design review and the integration
notes are in `doc/`; the runs and their records are in `runs/`.

<img src="runs/fhtx_routed.png" alt="routed top level" width="600">

Run 23's routed top (RTL of df9bf03), drawn by the flow's final stage on the
detailed route without the ECO stage: the eight partitions in light blue,
the spine between them, the notch for the MAC at the top right; white
crosses mark the router's 135 violations.

**The design is not signed off.** The partition gives SIGNOFF PASS on its
own, with the top's current RTL and bench. Run 24 lays out the top's current
RTL (8287eeb: df9bf03's mends and the release unit's restart mends of
d4bef7a and 8287eeb) with three-cut supply stacks; it reached the end of the
detailed route with 88 violations, and its ECO stage had not finished at
this landing (`runs/fhtx-route-24.rst`). The top's sign-off figures below
that are marked "run 23" come from run 23's final database, built on the
RTL of df9bf03 without the ECO stage by a command-line override
(`runs/fhtx-route-23.rst`); the RTL has changed since, so they stand only
until run 24's final database is signed off. Router violations, setup,
hold, slew, clock skew and LVS shorts are open; they are listed below and in
`signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles | partition sign-off run (bench), 7021e36 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | same run |
| Bench, coverage, mutants (top) | all runs; 90% lines and branches; 85% and 70% | 16 of 16 items; 98.6% and 96.9%; 29 of 30 and 19 of 20 | `signoff --only lock,design,bench,coverage,mutants` in `make ci`, clean-clone trial of c606aad |
| Register handshake at a core reset, with path delays | no write after the reset on ERROR, no old data on OKAY | 96 of 96 jobs, 0 faults in 18,672 accesses | `scripts/ahb_reset.sh` in `make ci`, clean-clone trial of c606aad |
| Partition cells | about 13,000 planned, 26,000 allowed | 12,839 synthesized, 15,883 routed | partition run 14, rebuilt at 7021e36 |
| Top cells of its own | about 54,000 planned, 108,000 allowed | 79,928 synthesized; run 23 (df9bf03): 68,956 synthesized, 93,079 standard cells in its final database without the ECO stage | run 24, 8287eeb |
| Die area (goal) | at most 337,000 um2, 1.4:1 with a 40% x 45% notch | 336,579 um2, 686.45 x 490.32 um, 1.400, 40.0% x 45.0% | `make fhtx-check-outline`, run 15 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +28.5 ps at SS, hold +10.5 ps at FF | `signoff run signoff/grid_bank.toml --record`, run 23's partition with the top's RTL of 8287eeb and bench of 6c0b29f |
| Top placed, legalized, SS | WNS at least -45 ps | -0.8 ps | run 15, 25a42d6 |
| Top timing on the global route, SS | met at sign-off | setup -18.0 ps, hold -8.4 ps, **open** | run 24, 8287eeb |
| Top timing at sign-off | met at SS, TT and FF | setup -55.7 ps at SS (392 endpoints), hold -0.2 ps at SS, -8.1 ps at TT and -15.4 ps at FF (83 endpoints), **open** | `signoff run`, run 23's final database without the ECO stage, df9bf03 |
| Top hold delay cells | a few percent of the cells | 4,282, 4.6% of 93,079 standard cells | run 23's final database without the ECO stage, df9bf03 |
| Top global route overflow | none | 0 | run 24, 8287eeb |
| Top detailed route | no violations | 88 after the detailed route, 13 of them against the supply, 69 in one spot of 5 x 6 um in the spine; the ECO stage not finished, **open** (run 23: 135, 114 against the supply; its ECO stage trial: 150) | run 24, 8287eeb |
| Top sign-off | SIGNOFF PASS | **open**: size, structure, equiv, rtl, crossings, placement, grid, power, macros, parasitics, corners, sdc, constrained and exceptions pass; ir within its limit, failing only on its pending row, since removed; lvs (2 shorts), slack, electrical (128 slew pins) and clocks (port skew 51.5 ps against 45.2) open; routing open (128 checker markers, 85 shorts in the trace); levels open and goals in error only because the partition's run was written outside `build/signoff` and the bench was left out of this run; drc and gatesim not run | `signoff run`, run 23's final database without the ECO stage, df9bf03 |
| Flat timing, per-bank table | met at SS and FF | setup -55.7 ps at SS, +93.0 ps at FF; hold -4.2 ps at SS, -15.4 ps at FF; returns of banks 0 and 5 -48.3 and -28.3 ps, **open** | `make measure`, run 23's final database without the ECO stage, df9bf03 |
| Skew across both levels | at most 45 ps at SS | 109.6 ps on `clk`, 92.0 ps on `hclk`, **open** | `make measure`, run 23's final database without the ECO stage, df9bf03 |
| Static drop | top 2%, partition 1% | top 1.47% (VDD) and 1.27% (VSS); partition 0.61% and 0.48% | sign-off `ir`, run 23's final database without the ECO stage, df9bf03; partition sign-off, 7021e36 |
| SLVT share | at most 32% at each level | top 7.78%, partition 19.47% | `make measure`, run 23's final database without the ECO stage, df9bf03 |
| Utilization | at most 70% | top 52.1% of the core, partition 56.5% | `make measure`, run 23's final database without the ECO stage, df9bf03 |
| Scan shift, 40 chains | every chain | 40 of 40 pass on the final netlists | the command of `make fhtx-scan`, run 23's final database without the ECO stage, df9bf03 |

## Signed off and open

- Signed off: the partition `grid_bank` (SIGNOFF PASS with the top's RTL of
  8287eeb and bench of 6c0b29f on run 23's rebuild,
  `runs/grid_bank-signoff.rst`).
- Closed on the top: the RTL at full size, the bench, coverage and mutants,
  the four-state reset simulation, the constraints of both levels and modes,
  the outline of the requirements (`make fhtx-check-outline`), a global
  route without overflow, the scan shift through all 40 chains, the
  crossings check with the narrowed `rt_data[7:4]` entry, the static drop,
  SLVT share and utilization. The last five are figures of run 23's final
  database without the ECO stage, on the RTL of df9bf03, and must be
  measured again on run 24.
- Open on the top (each in `signoff/pending` with its best figure):
  - run 24's ECO stage, fill and final stages, and the whole sign-off of
    both levels, `make measure`, the scan shift and the four-state reset
    simulation on its final database;
  - router violations, 88 after run 24's detailed route, 69 of them in one
    spot in the spine (run 23: 135, 114 on the supply's via stacks, and two
    LVS shorts that followed from them, one joining VDD to VSS);
  - the ECO stage: its trial on run 23's route ended at setup -490.4 ps,
    where the hold repair had put two HB1xp67 on a port's wire behind its
    delay cell; acf23da bars the delay cells again after the hold repair and
    repairs once more, which has not run yet;
  - setup at SS: run 24's detailed route reads -91.0 ps (TNS -24.2 ns) on
    the ECO stage's extraction, and the stage's repairs reached -11.7 ps on
    estimates before its whole route; run 23's sign-off read -55.7 ps,
    where the worst path's clocks part at the tree's root and the derates on
    the separate branches take about 60 ps; hold at TT and FF (run 23: -15.4
    ps at FF) and slew (run 23: 128 pins), left to the ECO stage; run 24's
    balance after the tree is wider than run 23's (808.8 to 919.6 ps against
    838.3 to 875.3 ps);
  - the static drop of run 24's three-cut grid, not yet measured;
  - skew across both levels (109.6 ps on `clk`) and port register skew; the
    returns of banks 0 and 5 (-48.3 and -28.3 ps);
  - drc, not run on runs 22 to 24; levels and goals in one whole run of
    both levels; the top's hand-off views; release 1.0.
  (`runs/fhtx-route-22.rst`, `runs/fhtx-route-23.rst`,
  `runs/fhtx-route-24.rst`.)
- The `stall` and `store` runs' restart phases fail on the RTL before
  d4bef7a (a C-plane message sent twice with the next section's time, one
  lost, and an ended section sent with the fields of another symbol), and
  the `stall` run fails on d4bef7a (U-plane packets of sections whose
  symbols had started); their weaknesses are listed in
  `runs/bench-mutants.rst`.
- Known limitations of the function, with their bounds, are in
  `doc/integration.rst` (Known limitations). One top control mutant survives
  (`runs/bench-mutants.rst`); the bench's `core_reset` run also applies a
  one-cycle core reset, shorter than the interface's minimum.

## Release 1.0

Not made: the top's final database still has violations and misses, so
`make signoff` from a clean checkout, `make views` for the top and the
release notes are still to come. `signoff run --release` gave SIGNOFF PASS on `grid_bank` at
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
lock,design,bench,coverage,mutants` on the top, the four-state reset
simulation, and the simulation of the register handshake at a core reset with
delays on its crossing paths (`scripts/ahb_reset.sh`).

## Build targets

| Target | What it does | Results |
|---|---|---|
| `make` | the partition to GDS and its views, then the top to GDS | `build/grid_bank`, `build/fhtx` |
| `make signoff` | `make`, then `signoff run` on both levels, `make measure`, the scan shift simulations, the four-state reset simulation and the register handshake simulation | `build/signoff/` |
| `make views` | hand-off views of both levels: GDS, abstract LEF, Liberty at SS, TT and FF (a session each, from constraints without a driving cell), netlist, SPEF, SDC for `func` and `shift` | `build/grid_bank/views`, `build/fhtx/views` |
| `make measure`, `make measure-fault` | SLVT share, utilization, skew and insertion across both levels, flat timing at SS and FF with the per-bank table; the fault targets must fail | `build/measure/` |
| `make grid_bank-scan`, `make fhtx-scan` | a pattern through every scan chain of the final netlists | `build/scan/` |
| `make fhtx-check-outline` | the floorplan check of the top's outline | standard output |
