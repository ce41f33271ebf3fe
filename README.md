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

Run 24c's routed top (RTL of 8287eeb), drawn by the flow's final stage after
the ECO stage: the eight partitions in light blue, the spine between them,
the notch for the MAC at the top right.

**The design is not signed off.** The partition gives SIGNOFF PASS on its
own, with the top's current RTL and bench. Run 24c is the latest top: run
24's detailed route of the current RTL (8287eeb), taken through the ECO
stage of 2c18ac3, which repairs on the route's extraction with estimates
for the nets it creates, balances the clock tree again on that extraction,
routes the whole block again without a violation and swaps threshold
flavours on the new route's extraction (`runs/fhtx-route-24.rst`). Setup
(-67.6 ps at SS), hold on scan inputs, slew on 12 pins, skew across both
levels and the static drop on VSS are open; they are listed below and in
`signoff/pending`. Run 25 is `make signoff` from a clean checkout of
fb9dccd, on the same RTL: it passes the global route step, at which 6bd0db2
stopped with GRT-0183, and was in the ECO stage, after a detailed route
that ended with 76 violations, when it was stopped at the landing
(`runs/fhtx-route-25.rst`). Run 26 is the same on a second machine, from
1c7fd6d and, from the global route step on, 42bb44f: the partition's
sign-off steps pass, the tree and the global route step repeat run 25's
figures, and with the first route's missing wire capacitance put back on
the pins the second route reads -18.3 ps; its detailed route was stopped at
the landing (`runs/fhtx-route-26.rst`). The figures of runs 25 and 26
replace run 24c's only in the rows that name them.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles | partition sign-off run (bench), 7021e36 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | same run |
| Bench, coverage, mutants (top) | all runs; 90% lines and branches; 85% and 70% | 16 of 16 items; 98.6% and 96.9%; 29 of 30 and 19 of 20 | `signoff --only lock,design,bench,coverage,mutants` in `make ci`, clean-clone trial of c606aad |
| Register handshake at a core reset, with path delays | no write after the reset on ERROR, no old data on OKAY | 96 of 96 jobs, 0 faults in 18,672 accesses | `scripts/ahb_reset.sh` in `make ci`, clean-clone trial of c606aad |
| Partition cells | about 13,000 planned, 26,000 allowed | 12,839 synthesized, 15,883 routed | partition run 14, rebuilt at 7021e36 |
| Top cells of its own | the limits' setting of 108,000 (about 54,000 planned, doubled); synthesized at most 1.5 times the setting | 79,928 synthesized; 108,463 standard cells in the final database without taps and fill | run 24, 8287eeb; run 24c's final database |
| Die area (goal) | at most 337,000 um2, 1.4:1 with a 40% x 45% notch | 336,579 um2, 686.45 x 490.32 um, 1.400, 40.0% x 45.0% | `make fhtx-check-outline`, run 15 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +28.5 ps at SS, hold +10.5 ps at FF | `signoff run signoff/grid_bank.toml --record`, run 23's partition with the top's RTL of 8287eeb and bench of 6c0b29f; the same figures from `make signoff`'s step on run 26's partition, 1c7fd6d |
| Top placed, legalized, SS | WNS at least -45 ps | -0.8 ps | run 15, 25a42d6 |
| Top timing on the global route, SS | met at sign-off | setup -18.3 ps (TNS -793.1 ps), hold -8.6 ps, **open** | run 26, `make signoff` from a clean checkout, global route step of 42bb44f (RTL of 8287eeb) |
| Top timing after the ECO stage, SS, the stage's extraction | met at sign-off | setup -67.6 ps (TNS -13.6 ns), hold -13.6 ps, **open** | run 24c, 8287eeb, ECO stage of 2c18ac3 |
| Top timing at sign-off | met at SS, TT and FF | setup -67.6 ps at SS (735 endpoints), met at TT and FF; `gw_ready` -8.9 ps and `desc_ready` -2.8 ps at SS; hold -5.6 ps at SS, -8.4 ps at TT, -13.6 ps at FF (29 endpoints, scan inputs), **open** | sign-off's slack check, run 24c's final database, 8287eeb, ECO stage of 2c18ac3 |
| Top hold delay cells | a few percent of the cells | 5,607, 5.2% of 108,463 standard cells | run 24c's final database, 8287eeb |
| Top global route overflow | none | 0 | run 26, 42bb44f |
| Top detailed route | no violations | 0 after the ECO stage's whole route, at its iteration 13 (88 after the detailed route) | run 24c, 8287eeb, ECO stage of 2c18ac3 |
| Top sign-off | SIGNOFF PASS | **open**: SIGNOFF FAIL, 22 checks passed, goals and levels among them; routing, drc, lvs and clocks (port register skew 26.8 ps at SS) pass and failed only on their stale pending rows, since removed; ir (VSS 2.08%), slack and electrical (12 slew pins, worst 372.2 ps) open | `signoff run signoff/fhtx.toml -j 10 --record`, run 24c's final database, 8287eeb |
| Flat timing, per-bank table | met at SS and FF | setup -76.0 ps at SS, +104.6 ps at FF; hold -5.6 ps at SS, -13.6 ps at FF; returns of two banks negative, bank 4 -76.0 ps and bank 5 -40.7 ps, **open** | `make measure`, run 24c's final database, 8287eeb |
| Skew across both levels | at most 45 ps at SS | 118.9 ps on `clk` (the top's registers 891.5 to 946.3 ps, the partitions' 838.6 to 957.5 ps), 87.4 ps on `hclk`, **open** | `make measure`, run 24c's final database, 8287eeb |
| Static drop | top 2%, partition 1% | top VSS 2.08%, **open**, VDD passes; partition 0.61% and 0.48% | sign-off `ir`, run 24c's final database (three-cut stacks), 8287eeb; partition sign-off, 7021e36 |
| SLVT share | at most 32% at each level | top 10.10%, partition 19.47% | `make measure`, run 24c's final database, 8287eeb |
| Utilization | at most 70% | top 52.7% of the core, partition 56.5% | `make measure`, run 24c's final database, 8287eeb |
| Scan shift, 40 chains | every chain | 40 of 40 pass on the final netlists | the command of `make fhtx-scan`, run 24c's final database, 8287eeb |

## Signed off and open

- Signed off: the partition `grid_bank` (SIGNOFF PASS with the top's RTL of
  8287eeb and bench of 6c0b29f on run 23's rebuild,
  `runs/grid_bank-signoff.rst`).
- Closed on the top: the RTL at full size, the bench, coverage, mutants and
  gate-level simulation, the four-state reset simulation, the constraints of
  both levels and modes, the outline of the requirements (`make
  fhtx-check-outline`), a global route without overflow, a detailed route
  without violations, the scan shift through all 40 chains, SLVT share and
  utilization, and sign-off's routing, drc, lvs, clocks and crossings
  checks; those from the global route on are run 24c's.
- Open on the top (each in `signoff/pending` with its best figure):
  - setup: -67.6 ps at SS (flat -76.0 ps), in the gather's lane registers
    behind the partitions' return pins and a select net of high fanout,
    and in the write entries; `gw_ready` and `desc_ready` miss their
    output budgets by 8.9 and 2.8 ps. The ECO stage's repairs reached
    -20.3 ps on estimates before its whole route; on the route's own
    extraction only threshold swaps are made;
  - hold: -13.6 ps at FF on 29 scan inputs;
  - skew across both levels (118.9 ps on `clk`): `u_bank0`'s clock pin is
    94 ps ahead of the other groups, since its driver also feeds later
    sinks; the returns of banks 4 and 5 (-76.0 and -40.7 ps);
  - the static drop on VSS, 2.08% against 2% with the three-cut supply
    stacks on runs 24 and 24c (run 23's seven-cut stacks: 1.27%);
  - slew: 12 pins over at SS, worst 372.2 ps, on nets whose wires grew in
    the ECO stage's whole route;
  - release 1.0.
  (`runs/fhtx-route-24.rst`.)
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

Not made: the top's final database still misses timing, `make signoff`
from a clean checkout has not yet run to its end (runs 25 and 26), and the release
notes are still to come. The top's
views were written from run 24c's final database by the commands of `make
fhtx-views`. `signoff run --release` gave SIGNOFF PASS on `grid_bank` at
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
| `make signoff` | `make`, then `signoff run` on both levels, `make measure`, the scan shift simulations, the four-state reset simulation and the register handshake simulation; each of these runs even where another fails, and the target fails at the end if one did | `build/signoff/` |
| `make views` | hand-off views of both levels: GDS, abstract LEF, Liberty at SS, TT and FF (a session each, from constraints without a driving cell), netlist, SPEF, SDC for `func` and `shift` | `build/grid_bank/views`, `build/fhtx/views` |
| `make measure`, `make measure-fault` | SLVT share, utilization, skew and insertion across both levels, flat timing at SS and FF with the per-bank table; the fault targets must fail | `build/measure/` |
| `make grid_bank-scan`, `make fhtx-scan` | a pattern through every scan chain of the final netlists | `build/scan/` |
| `make fhtx-check-outline` | the floorplan check of the top's outline | standard output |
