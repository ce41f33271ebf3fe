# Sumner-FHTX fronthaul transmit engine

`fhtx` is the downlink transmit engine of an O-RAN split 7.2x distributed unit:
it buffers the resource grid that the precoder writes, reads it back one
section at a time, compresses every PRB with block floating point and sends
U-plane and C-plane messages on two 256-bit AXI4-Stream links to the
fronthaul MAC. It is built in ASAP7 at 1,105.92 MHz as a top level and eight
hardened `grid_bank` partitions of six 256x128 SRAMs each. The specification
(Fronthaul transmit engine, and Interface) and the Design review with the
tests of its findings are in `doc/`.

![placed top level](runs/fhtx_placed.png)

The picture is the top after placement (run 8 of the runs table, commit
056be45): the L outline of 590.65 x 459.54 um with the notch for the MAC
hatched, the eight partitions in grey, and the top's cells in the spine
between them, coloured by unit (release red, walker orange, gather green,
lane buffers blue and cyan, framers purple and pink, grid write brown, AHB
registers olive, buffers dark grey). The green bars are the lane registers,
fixed east of the elbow.

The design is **not signed off**. The partition `grid_bank` is routed to GDS
and gives SIGNOFF PASS on its own. The top has been carried once through its
clock tree, global and detailed routing to GDS (run 9), with its misses
measured but not closed: global routing overflows in the spine west of the
notch, and detailed routing was bounded to three iterations. The RTL is
frozen (specification, RTL freeze). What is open is listed under Status.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles, to the last beat on the link | bench `test=workload`, 056be45 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | bench `test=latency`, 056be45 |
| Bench runs | all pass | 12 of 12 (16 of 16 items) | `signoff --only bench`, 056be45 |
| Coverage, lines and branches | 90% | 97.6% and 96.1% | `signoff --only coverage`, 056be45 |
| Mutants, all and control | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20); the two survivors have no effect at the ports, see runs/bench-mutants.rst | `signoff --only mutants`, bench of this commit on the RTL of 056be45 |
| Partition cells, synthesis | about 20,000 planned | 12,845, 11,951 without buffers | runs table run 3, d4808b8 |
| Top cells of its own, synthesis | about 18,000 planned, 54,000 allowed without buffers and ties | 58,183, 53,648 without buffers and ties | runs table run 8, 056be45 |
| Partition placed WNS at SS | at least -45 ps | 0 (worst slack +161 ps) | runs table run 3, d4808b8 |
| Top placed WNS at SS, legalized | at least -45 ps | -21.0 ps (TNS -29 ps) | runs table run 8, 056be45 |
| Top after the clock tree, SS | WNS at least -45 ps at placement; met at sign-off | setup -0.95 ps (TNS -1.85 ps), hold +4.65 ps, after 677 balancing buffers and 19,965 hold delay cells; leaf groups of both levels from 765.6 to 813.1 ps at SS | run 9, 3562095 |
| Top global route overflow | none | 25,994 (20,006 gcells), in the spine west of the notch; congestion map `runs/fhtx_congestion.png`, **open** | run 9, 3b40bf7 |
| Top detailed route | no violations | not routed: run 9's detailed route was stopped in its first iteration (a fifth done after 12 minutes, 29,909 violations so far), **open** | run 9, 3b40bf7 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +8.2 ps at SS, hold +11.0 ps at FF, skew 31.6 ps | runs/grid_bank-signoff.rst |
| Partition SLVT share | at most 32% | 19.1% | `make measure-slvt-grid_bank`, 056be45 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, **open**: the function checks pass, and the logic checks and gate-level simulation pass on run 9's netlist in a scratch run; every check that needs the routed database fails without one (signoff/pending) | `signoff run signoff/fhtx.toml` on the commit that carries this row; runs/fhtx-route.rst |
| Flat timing and per-bank table | met at SS and FF | not run: the top has no extracted parasitics yet, **open** | |
| Top SLVT share | at most 32% | 5.29% of 89,399 standard cells | `scripts/slvt_share.py` on run 9's netlist |
| Skew across both levels | 45 ps at SS | groups' mean arrivals from 765.6 to 813.1 ps at SS on placement estimates (47.5 ps); not measured on extracted parasitics, **open** | run 9 tree step, 3562095 |
| Top scan shift | every chain | 40 of 40 chains (the top's 8, the partitions' 32) on run 9's netlist, written from the global-routed database | `scripts/scan_shift.sh`, run 9, ebadf09 |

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
  shifting through all 40 chains of the top's netlist, the bump array, the
  top's clock tree balanced against the partitions' insertion (run 9), and
  sign-off's logic checks on the top's netlist (equivalence, RTL match,
  structure, crossings, gate-level simulation).
- Open: the top's global route overflows by 25,994 in the spine west of the
  notch (R6); the top's detailed route, GDS and sign-off (its detailed
  route was stopped in its first iteration); the top's timing after routing,
  which the global route's estimates put at -300.8 ps setup and -105.5 ps
  hold, with no repair after global routing yet; flat timing and the per-bank
  hand-off table (R10); the hold cost of the scan links, to be settled where
  the chains are stitched (run 10 in runs/fhtx-route.rst).
- Known weaknesses: a symbol that the precoder skips reads as written; the
  store keeps a section's symbol modulo 16; with the nominal symbol length a
  release can come up to 576 cycles early in a long-cyclic-prefix symbol;
  the interface gives no minimum reset width, and a core reset shorter than
  one `clk` period could give bank 0 a spurious write credit; a fifth of the
  top's cells are hold delay cells, most on scan links, which chains ordered
  by clock arrival would have avoided.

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
