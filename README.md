# Delphos-TMO

Delphos-TMO is the HDR-to-SDR tone mapper of an 8K TV decoder SoC. It takes four 10-bit PQ YCbCr 4:4:4 pixels a
cycle at 1.0 GHz, maps each through a bilinear, range-weighted blend of four local tone curves built from the
previous frame's tile histograms, scales chroma by the luma ratio, and adds AV1 luma film grain. It is built in
ASAP7 as a top level (`delphos_tmo`, 11 SRAMs) with four hardened lane partitions (`tmo_lane`, 4 SRAMs each).

![Placed top level](runs/pictures/delphos_tmo_placed_small.png)

## Status

The design is **not signed off**. Both levels are routed to GDS and have had whole sign-off runs: the lane's last
run is OPEN (every layout, timing and decks check passes; its mutants were closed since). The top's final whole run
fails on static IR drop alone (2.68% on VDD against the top's 1.8% share); every other check passes or waits on the
lane's run (`runs/2026-12-21-top-signoff.rst`). What is open stands in `signoff/pending`.

RTL freeze is declared at commit `30f85d3`. Later RTL changes need a reason from a report, a review or a failing
test. At freeze the lane outline is 65.9 by 132.8 um, sized for 56% utilization, and the placed lane reads 56.5%
(`make check-floorplan`); the outline grew from the 56% figure of 129.6 um to keep the pins on the top's M4 tracks.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, workload at minimum blanking | 4.0 Gpixel/s | 4.0000 Gpixel/s | bench `workload` |
| Latency with no stall | 24 cycles | 22 cycles | bench `workload` |
| Top-level testbench | every run passes | 11 of 11 | `runs/2026-12-21-bench.rst` |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | `runs/2026-12-21-mutants.rst` |
| Mutants caught, lane | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | `runs/2026-12-21-mutants.rst` |
| Coverage, lines and branches | 90% | 98.9% and 96.9% | `runs/2026-12-21-coverage.rst` |
| Setup / hold, lane, extracted, SS and FF | 0 ps | +46.1 ps / +9.0 ps | `runs/2026-12-21-lane-signoff.rst` (fourth run) |
| Setup / hold, top, extracted (lanes as views) | 0 ps | +91.2 ps / +9.5 ps | top whole run, `build/signoff/delphos_tmo` |
| Flat timing across the lane boundary, SS and FF | 0 ps | +92.8 ps setup, +42.1 ps hold | `make check-flat-timing` |
| Static IR drop, lane (share 0.6%) | 0.6% | 0.43% VDD, 0.40% VSS | `runs/2026-12-21-lane-signoff.rst` |
| Static IR drop, top (share 1.8%) | 1.8% | **2.68% VDD, 2.35% VSS (open)**; 1.94% and 1.75% read alone on the denser M8/M9 grid, with no whole run | `runs/2026-12-21-top-signoff.rst` |
| DRC beyond the stock rules, router markers | 0 | lane 0 and 0, top 0 and 0 | whole runs of both levels |
| SLVT share of cells | 35% | lane 12.9%, top 10.6% | `make check-targets` |
| Scan shift through every chain | all chains | pass | `make check-scan` |
| Lane equivalence, placed netlist to RTL | proven | equivalent | `make equivalence-lane` |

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
