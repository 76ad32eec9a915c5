# Delphos-TMO

Delphos-TMO is the HDR-to-SDR tone mapper of an 8K TV decoder SoC. It takes four 10-bit PQ YCbCr 4:4:4 pixels a
cycle at 1.0 GHz, maps each through a bilinear, range-weighted blend of four local tone curves built from the
previous frame's tile histograms, scales chroma by the luma ratio, and adds AV1 luma film grain. It is built in
ASAP7 as a top level (`delphos_tmo`, 11 SRAMs) with four hardened lane partitions (`tmo_lane`, 4 SRAMs each).

![Placed top level](runs/pictures/delphos_tmo_placed_small.png)

## Status

The design is **not signed off**. The RTL is complete at full size and passes the top-level testbench; both levels
are synthesized, floorplanned and globally placed. Clock trees, routing, GDS and the full sign-off run are open.
The figures below come from the runs recorded in `runs/`: placement at commit `6803e5a` (the RTL has changed since only in two field writes of the top's histogram engine and grain unit), the testbench and the mutation check at commit `4d661f7`.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, workload at minimum blanking | 4.0 Gpixel/s | 4.0000 Gpixel/s | bench `workload` |
| Latency with no stall | 24 cycles | 22 cycles | bench `workload` |
| Top-level testbench | every run passes | 11 of 11 | `signoff --only bench`, `runs/2026-12-21-bench.rst` |
| Setup at SS, placed lane (ideal clocks) | 0 ps (-50 ps allowed at placement) | -13.6 ps | `runs/2026-12-21-lane-placement.rst` |
| Setup at SS, placed top (ideal clocks) | 0 ps (-50 ps allowed at placement) | +24.4 ps | `runs/2026-12-21-top-placement.rst` |
| Lane utilization | 56% | 57% placed (outline sized for 56%) | `runs/2026-12-21-lane-placement.rst` |
| SLVT share of cells | 35% | lane 13.0%, top 6.9% | placement reports |
| Lane equivalence, placed netlist to RTL | proven | equivalent | `make equivalence-lane` |
| Mutants caught | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | `runs/2026-12-21-mutants.rst` |
| Coverage, lines and branches | 90% | 98.9% and 96.9% | `runs/2026-12-21-coverage.rst` |
| Hold, routing, DRC, LVS, IR drop (3% at 1.25 x virus power) | | not run yet | |

What is open stands in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `lib/` wrappers (SRAMs, clock gate, synchronizers), `lane/`, `top/` |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | bit-exact Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level self-checking testbench |
| `tests/` | generated cases (`cases/`) and unit testbenches (`unit/`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages (floorplan, pins, macros, grid, scan, placement) and their Python helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, floorplan, verification and design review |
| `runs/` | run table, run records, pictures and report excerpts |

## Running

The test command, which CI runs, is

    make ci

It checks the model and regenerates the cases, runs the sign-off command on the top's lock, design, bench and
mutants, takes the lane through global placement with its floorplan check and equivalence proof, and runs the early
sign-off checks of both levels. Other targets: `make place-lane`, `make place-top`, `make cases`, `make check-model`,
`bash scripts/run_bench.sh [RUN...]`.

The project needs the machine's `signoff` command, the open tools OpenROAD, Verilator, Yosys and KLayout, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the four tools named in `tools/README.rst`, which says
which tool runs each step. `build/` holds every generated file and can be deleted.
