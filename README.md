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

The picture is the top after placement (run 11 of the runs table, commit
4bcbe5d): the L outline of 590.65 x 459.54 um with the notch for the MAC
hatched, the eight partitions in grey, and the top's cells in the spine
between them, coloured by unit (release red, walker orange, gather green,
lane buffers blue and cyan, framers purple and pink, grid write brown, AHB
registers olive, buffers and the lane merge's gates dark grey). The green
bars are the lane registers, fixed east of the elbow.

The design is **not signed off**. The partition `grid_bank` is routed to GDS
and gives SIGNOFF PASS on its own. The top has been carried through its
clock tree and global routing (runs 9 and 11), with its misses measured but
not closed; it has not been routed in detail, so it has no GDS yet. The RTL
is frozen (specification, RTL freeze), with one change since, the order of
the lane merge, which a placement report called for. What is open is listed
under Status.

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles, to the last beat on the link | bench `test=workload`, 056be45 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | bench `test=latency`, 056be45 |
| Bench runs | all pass | 12 of 12 (16 of 16 items) | `signoff --only bench`, 4bcbe5d |
| Coverage, lines and branches | 90% | 97.6% and 96.3% | `signoff --only coverage`, 4bcbe5d |
| Mutants, all and control | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20); the two survivors have no effect at the ports, see runs/bench-mutants.rst | `signoff --only mutants`, 4bcbe5d |
| Partition cells, synthesis | about 20,000 planned | 12,845, 11,951 without buffers | runs table run 3, d4808b8 |
| Top cells of its own, synthesis | about 18,000 planned, 54,000 allowed without buffers and ties | 60,340, 53,565 without buffers and ties | runs table run 11, 4bcbe5d |
| Partition placed WNS at SS | at least -45 ps | 0 (worst slack +161 ps) | runs table run 3, d4808b8 |
| Top placed WNS at SS, legalized | at least -45 ps | -5.6 ps (TNS -23.5 ps) | runs table run 11, 4bcbe5d |
| Top after the clock tree, SS | WNS at least -45 ps at placement; met at sign-off | setup -13.3 ps on a partition's scan input (TNS -42.9 ps), hold +4.0 ps, after 879 balancing buffers and 19,507 hold delay cells | run 11, 4bcbe5d |
| Top global route overflow | none | 3,824 after repair and a second route (4,174 after the tree; run 9: 25,994); most of it in 19 scan and clock nets that cross a partition, the spine below capacity but for a few gcells west of the elbow; congestion map `runs/fhtx_congestion.png`, **open** | run 11, c5c182e |
| Top detailed route | no violations | not routed, **open**: run 9's detailed route was stopped in its first iteration; run 11's global-route step was repeated after its repair stages had to be changed, and its detailed route has not been run | runs/fhtx-route-11.rst |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS: setup +8.2 ps at SS, hold +11.0 ps at FF, skew 31.6 ps | runs/grid_bank-signoff.rst |
| Partition SLVT share | at most 32% | 19.1% | `make measure-slvt-grid_bank`, 056be45 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, **open**: the function checks pass; equivalence, RTL match, structure, crossings and gate-level simulation (24 of 24) pass on run 11's netlist after the tree step in a scratch run; every check that needs the routed database fails without one (signoff/pending) | `signoff run signoff/fhtx.toml` on 2eafefa; runs/fhtx-route-11.rst |
| Flat timing and per-bank table | met at SS and FF | not run: the top has no extracted parasitics yet, **open** | |
| Top SLVT share | at most 32% | 7.36% of 95,266 standard cells | `scripts/slvt_share.py` on run 11's netlist after repair at global routing, c5c182e |
| Skew across both levels | 45 ps at SS | groups' mean arrivals from 721.9 to 817.6 ps at SS on placement estimates (95.7 ps; run 9 47.5 ps), since a buffer ahead of a clock gate moves all its groups by the gate's mean; not measured on extracted parasitics, **open** | run 11 tree step, 4bcbe5d |
| Top scan shift | every chain | 40 of 40 chains (the top's 8, the partitions' 32) on run 11's netlist after the tree step, with its hold delay cells | `scripts/scan_shift.sh`, run 11, 4bcbe5d |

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
  shifting through all 40 chains of run 11's netlist, the bump array, the
  top's clock tree balanced against the partitions' insertion, and
  sign-off's logic checks on run 11's netlist after the tree step
  (equivalence, RTL match, structure, crossings, gate-level simulation).
- Open: the top's global route still overflows by 3,824 (R6), most of it in
  19 scan and clock nets whose repeaters stand in the channels on either
  side of a partition; the top's detailed route, GDS and sign-off; its timing
  after routing (the repaired global route reads -138.0 ps setup on the write
  broadcast to bank 4 and -42.7 ps hold on scan links into the section
  store); flat timing and the per-bank hand-off table (R10).
- Known weaknesses: a symbol that the precoder skips reads as written; the
  store keeps a section's symbol modulo 16; with the nominal symbol length a
  release can come up to 576 cycles early in a long-cyclic-prefix symbol;
  the interface gives no minimum reset width, and a core reset shorter than
  one `clk` period could give bank 0 a spurious write credit; 26,592 of the
  top's 94,672 cells (run 11) are hold delay cells, most on scan links, which
  chains ordered by clock arrival would have avoided; the clock balancing overshoots below
  clock gates whose leaf groups arrive far apart (95.7 ps spread of group
  means in run 11).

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
