# Sumner-FHTX fronthaul transmit engine

`fhtx` is the downlink transmit engine of an O-RAN split 7.2x distributed unit:
it buffers the resource grid that the precoder writes, reads it back one
section at a time, compresses every PRB with block floating point and sends
U-plane and C-plane messages on two 256-bit AXI4-Stream links to the
fronthaul MAC. It is built in ASAP7 at 1,105.92 MHz as a top level and eight
hardened `grid_bank` partitions of six 256x128 SRAMs each. The specification
(Fronthaul transmit engine, and Interface) and the Design review with the
tests of its findings are in `doc/`.

![routed top level](runs/fhtx_routed.png)

The picture is the routed top, run 11 of the runs table (its global route
from the flow of commit c5c182e, detailed routing bounded to two iterations
on the command line): the flow's own image of `6_final.odb`, written by its
final report and copied unchanged, with the eight partitions in light blue,
the notch for the MAC empty at the top right, and the 17,326 violations that
the detailed route left as white crosses, most of them in the spine. The
placed top with its cells coloured by unit is `runs/fhtx_placed.png`.

The design is **not signed off**. The partition `grid_bank` is routed to GDS
and gives SIGNOFF PASS on its own. The top (run 11) is routed to GDS with
17,326 routing violations left, after two of the router's iterations, and
misses timing after extraction by 469 ps (setup at SS) and 75 ps (hold at
FF); its clock tree, balanced on placement estimates, spreads over 262 ps on
the extracted wires. Every miss is measured below and listed in
signoff/pending. The RTL is frozen (specification, RTL freeze), with one
change since, the order of the lane merge, which a placement report called
for.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles, to the last beat on the link | bench `test=workload`, 056be45 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | bench `test=latency`, 056be45 |
| Bench runs | all pass | 12 of 12 (16 of 16 items) | `signoff --only bench`, 4bcbe5d |
| Coverage, lines and branches | 90% | 97.6% and 96.3% | `signoff --only coverage`, 4bcbe5d |
| Mutants, all and control | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20); the two survivors have no effect at the ports, see runs/bench-mutants.rst; in the whole run on run 11's routed database, where survivor 25 was set aside by rule and redrawn, 30 of 30 and 19 of 20 (survivor 92 again); in the whole run with `--record`, 29 of 30 and 19 of 20 (survivors 25 and 92) | `signoff --only mutants`, 4bcbe5d; `signoff run` at 030912d and at 890f34d |
| Partition cells, synthesis | about 20,000 planned | 12,845, 11,951 without buffers | runs table run 3, d4808b8 |
| Top cells of its own, synthesis | about 18,000 planned, 54,000 allowed without buffers and ties | 60,340, 53,565 without buffers and ties | runs table run 11, 4bcbe5d |
| Partition placed WNS at SS | at least -45 ps | 0 (worst slack +161 ps) | runs table run 3, d4808b8 |
| Top placed WNS at SS, legalized | at least -45 ps | -5.6 ps (TNS -23.5 ps) | runs table run 11, 4bcbe5d |
| Top after the clock tree, SS | WNS at least -45 ps at placement; met at sign-off | run 11 (routed): setup -13.3 ps (TNS -42.9 ps), hold +4.0 ps, 879 balancing buffers, 19,507 hold delay cells; run 12 (not routed): setup -2.7 ps (TNS -11.8 ps), hold +5.7 ps, 792 balancing buffers, 19,350 hold delay cells; run 13 (hold left to the global-route step): setup -13.0 ps, 792 balancing buffers | run 11 4bcbe5d; run 12 030912d, runs/fhtx-route-12.rst; run 13 1f630cb, runs/fhtx-route-13.rst |
| Top global route overflow | none | 3,824 after repair and a second route (4,174 after the tree, 3,360 of that in 19 scan and clock nets over the partitions; run 9: 25,994); the congestion map of the second route, `runs/fhtx_congestion.png`, puts its worst gcells west of the elbow; run 12: 5,503; run 13 (tree balanced again on the route): 4,561; run 13b (clock on M6 and M7): 6,282, with its groups within 91 ps and setup -198.5 ps on the route's parasitics, **open** | run 11, c5c182e; run 12, 030912d; runs 13 and 13b, 1f630cb |
| Top detailed route | no violations | 17,326 violations after two iterations (64,973 after the first), 90% of the router's markers in the spine; bounded to two iterations on the command line for the session's time, **open** | run 11, detailed route from c5c182e's global route; runs/fhtx-route-11.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +8.2 ps at SS, hold +11.0 ps at FF, skew 31.6 ps | runs/grid_bank-signoff.rst |
| Partition SLVT share | at most 32% | 19.1% | `make measure-slvt-grid_bank`, 056be45 |
| Top sign-off | SIGNOFF PASS | not signed off, **open**: the whole run on run 11's routed database (`--record`, second attempt) gave PASS for lock, size, design, bench, structure, coverage, equivalence, crossings, gate-level simulation (24 of 24), mutants, RTL match, supply grid, placement, corners, macros and power; parasitics, exceptions, constraints and SDC pass their own items; OPEN (in signoff/pending): lvs (736 shorts), drc (21 rules on M3 to M7 in the spine, on 552 of 2,760 windows), electrical (788 pins over the slew limit at SS), slack (setup -214.5 ps at SS, hold -74.9 ps at FF), clocks (port skew 102.3 ps against 45.2 ps, clock slew 162.9 ps at TT against 60) and ir (2.49% on VDD and 2.75% on VSS against 2%), routing (35 of the router's rules, 4,014 end-of-line keep-outs on M2 the most) and levels (the partition's passing report predates the lane merge's change in rtl/gather.sv); goals pass; the run's 38 figures are the top's rows in runs/signoff.csv; its verdict was SIGNOFF FAIL only for pending rows under which nothing failed any more, since removed | `signoff run signoff/fhtx.toml -j 8 --record` at 890f34d on run 11; runs/fhtx-route-11.rst |
| Flat timing and per-bank table | met at SS and FF | top with its eight partitions, extracted: setup -469.0 ps at SS (TNS -78,579 ps) and -166.0 ps at FF, hold -58.2 ps at SS and -74.9 ps at FF (TNS -57,005 ps), **open**; per-bank table `runs/fhtx_handoff.rst`: return paths -157.0 ps (bank 4) to -7.6 ps (bank 6), requests +318 to +509 ps; the partition alone meets both corners (setup +8.1 ps at SS, hold +11.0 ps at FF) | `make measure-flat` at 030912d on run 11 |
| Top SLVT share | at most 32% | 7.36% of 95,266 standard cells | `make measure-slvt` at 030912d on run 11's final netlist |
| Utilization | at most 70% | top: 64.1% of the core with the partitions, 24.4% of the free core; partition: 56.6% and 24.0% | `make measure-util` at 030912d on run 11 and the partition |
| Skew across both levels | 45 ps at SS | `clk`: 262.4 ps among 39,910 registers on the extracted wires (the top's 747.9 to 1,010.3 ps, the partitions' 796.4 to 909.7 ps), insertion 1,010.3 ps, **open**; `hclk`: 10.4 ps; the balance was made on placement estimates, which gave 95.7 ps and missed the extracted group arrivals by 137 ps on average with a scatter of 48 ps (the global route's parasitics: 36 and 18 ps); balanced again on the global route (run 13), the groups spread over 161 ps after the next route | `make measure-clocks` at 030912d on run 11; runs/fhtx-route-13.rst |
| Top scan shift | every chain | 40 of 40 chains (the top's 8, the partitions' 32) on run 11's final netlist | `scripts/scan_shift.sh` as `make fhtx-scan` runs it, at 030912d on run 11 |

`RE_PER_CYCLE` is 12. The partition came out at about 60% of its estimate,
and a quick count at 6 gave fewer cells still (9,212 against 10,156), so 12 is
the nearer to 20,000 cells. The top's own logic is three times its estimate,
because its lane buffers and section store hold about 11,300 flip-flops. It
is synthesized flat, which keeps it 352 cells under the size limit; with
module boundaries kept it was 521 cells over.

## Status

- Closed: the specification, the reference model, the RTL at full size and
  frozen, the bench with all twelve runs, coverage and mutants, the
  four-state reset simulation, the constraints of both levels and modes, the
  partition routed to GDS with SIGNOFF PASS and its hand-off views, the top's
  outline (80 um spine, derived in the specification's Floorplan), its
  placement within 45 ps of the period, scan stitched at both levels and
  shifting through all 40 chains of run 11's routed netlist, the bump array,
  the top routed to GDS (with violations, below) and its hand-off views
  written from it, sign-off's logic checks on
  run 11's routed netlist, the SLVT share and utilization of both levels, and
  the per-bank hand-off table (R10, with misses).
- Open: the top's routing (17,326 violations after two of the router's
  iterations, mostly in the spine; global route overflow 3,824, R6); its
  timing after extraction (flat: setup -469.0 ps at SS, on the write
  broadcast into bank 4, where the top's routed wire (112.5 fF) and the
  partition's input delay cell behind the pin take 872 ps together; hold -74.9 ps at FF; the partitions' return paths miss by up
  to 157 ps); the clock tree's spread on the extracted wires (262.4 ps
  against 45); the top's static drop (2.49% on VDD, 2.75% on VSS, against
  2%); the top's sign-off, whose misses stand in signoff/pending.
- Known weaknesses: a symbol that the precoder skips reads as written; the
  store keeps a section's symbol modulo 16; with the nominal symbol length a
  release can come up to 576 cycles early in a long-cyclic-prefix symbol;
  the interface gives no minimum reset width, and a core reset shorter than
  one `clk` period could give bank 0 a spurious write credit; 26,592 of the
  top's 94,672 cells (run 11) are hold delay cells, most on scan links
  (chains regrouped by clock net, whole (run 10) or inside windows of 16 to
  64 flops (runs/fhtx-route-13.rst), traded the hold cells for scan wire and
  setup, and are not used); the clock balance is made on placement
  estimates, whose scatter against the extracted arrivals (48 ps) exceeds
  the skew budget, and a balance on the global route was lost at the next
  route (run 13); each section store entry's clock gate reaches across the
  whole store (about 240 ps below the gate on the extracted wires);
  the routed top was built with the flow of commit c5c182e and a route bound
  of two iterations given on the command line, so `make` today gives run
  12's tree step and global-route step with the slew repaired 20% under the
  limit (commit 1f630cb; not run to its end in that form) and the committed
  bound of 25 iterations, which has not been run to its end on the top.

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

## Build targets

| Target | What it does |
|---|---|
| `make` | both levels from a clean checkout: the partition to GDS and its views, then the top to GDS |
| `make signoff` | the same, then the bump sources, `signoff run` on both levels, the measurement scripts and their fault runs, the scan shift simulations of both levels and their broken-chain runs, and the four-state reset simulation |
| `make views` | hand-off views of both levels under `build/*/views`: GDS, abstract LEF, Liberty at SS, TT and FF (each written in a session of its own), netlist, SPEF and SDC |
| `make measure`, `make measure-fault` | SLVT share, utilization, clock skew and insertion across both levels, flat timing at SS and FF with the per-bank table; each has a run on a bad input that must fail |
| `make fhtx-bumps` | the top's bump array as `signoff`'s power sources (`signoff/fhtx_power.toml`, generated) |
| `make grid_bank-scan`, `make fhtx-scan` | scan shift through every chain of the final netlists |

Where `signoff` does not measure a figure (the SLVT share, the utilization of
the top outside its partitions, skew and insertion across both levels, flat
timing, scan shift), the project's own scripts above stand in.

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
