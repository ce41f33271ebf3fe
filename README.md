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

The design is **not signed off**. It has been carried through global
placement at both levels; clock trees, routing, GDS and the full sign-off run
are still open (see Status).

## Targets and measured results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Symbol of 2,184 PRBs at 12 bits | at most 1,400 cycles | 1,335 cycles (to the last beat on the link) | bench `test=workload`, cf02ae5 |
| Read latency, every bank | at most 10, identical | 7 for all eight banks | bench `test=latency`, cf02ae5 |
| Bench runs | all pass | 12 of 12 | `signoff --only bench`, cf02ae5 |
| Coverage, lines and branches | 90% | 97.6% and 96.0% | `signoff --only coverage`, cf02ae5 |
| Mutants, all and control | 85% and 70% | 96.7% and 95% | `signoff --only mutants`, cf02ae5 |
| Partition cells (synthesis) | planned about 20,000 | see runs/runs.rst | |
| Partition placed WNS at SS | at least -45 ps | see runs/runs.rst | |
| Top placed WNS at SS | at least -45 ps | see runs/runs.rst | |
| Sign-off (`signoff run`) | SIGNOFF PASS at both levels | not run in full | |

`RE_PER_CYCLE` is 12. The partition came out at about half its estimate at
either setting (see runs/runs.rst), and 12 is the nearer to 20,000 cells.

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
