# Delphos-TMO

Delphos-TMO is the HDR-to-SDR tone mapper of an 8K TV decoder SoC. It takes four 10-bit PQ YCbCr 4:4:4 pixels a
cycle at 1.0 GHz, maps each through a bilinear, range-weighted blend of four local tone curves built from the
previous frame's tile histograms, scales chroma by the luma ratio, and adds AV1 luma film grain. It is built in
ASAP7 as a top level (`delphos_tmo`, 11 SRAMs) with four hardened lane partitions (`tmo_lane`, 4 SRAMs each).

![Placed top level](runs/pictures/delphos_tmo_placed_small.png)

## Status

Open: the static IR drop is not yet measured where the requirements set it. The limit is 3% per rail at 1.25 times
the power-virus power, and both levels' drop figures below come from the power of the `workload` run (the top over
its traffic window, about half of which carries full-swing beats, and the lane over the whole run), so they
include idle and blanking time. A bench run `virus` and the power window of both levels at its steady state are
being added, and the drop is re-closed at that power. Until then the design is not signed off at that target.

Signed off at every other target: `make signoff` in a clean clone of commit `40e95ef` rebuilt both levels from the
sources to GDS and gave **SIGNOFF PASS** at both levels (`tmo_lane`: 28 passed; `delphos_tmo`: 30 passed), and the
project's own checks passed (`checks: 5 passed, 0 failed`), in 41 minutes (`runs/2026-12-21-make-signoff.rst`). The
same figures came from the whole runs on the working layouts (lane run 5, top run 3,
`runs/2026-12-21-lane-signoff.rst`, `runs/2026-12-21-top-signoff.rst`). The locked limits now also hold the outline
of each level as a goal on `die_area_um2` (lane 8,759 um2, top 70,820 um2), which the layouts of `fe24eff` meet
(65.934 by 132.84 um and 255.15 by 277.56 um) but which no whole run has judged yet. `signoff/pending` holds no
failing sign-off item. Its rows are the project's own: listed weaknesses of the testbench, among them a lane mutant
that the eleven runs cannot reach.

RTL freeze is declared at commit `30f85d3`. Later RTL changes need a reason from a report, a review or a failing
test. At freeze the lane outline is 65.9 by 132.8 um, sized for 56% utilization, and the placed lane reads 56.5%
(`make check-floorplan`); the outline grew from the 56% figure of 129.6 um to keep the pins on the top's M4 tracks.
The routed lane reads 57.8% (`make check-targets`).

The figures below come from the runs named, on the layouts of commit `fe24eff`, which `make signoff` at `40e95ef`
rebuilt with the same figures.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, workload at minimum blanking | 4.0 Gpixel/s | 4.0000 Gpixel/s | bench `workload` |
| Latency with no stall | 24 cycles | 22 cycles | bench `workload` |
| Top-level testbench | every run passes | 11 of 11 | `runs/2026-12-21-bench.rst`, and the bench check of both whole runs |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | top whole run 3 |
| Mutants caught, lane | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | `runs/2026-12-21-mutants.rst`, lane whole run 5 |
| Coverage, lines and branches | 90% | top 98.9% and 96.9%; lane 100% and 97.8% | both whole runs |
| Setup / hold, lane, extracted, SS, TT and FF | 0 ps | +46.1 ps / +9.0 ps | lane whole run 5 |
| Setup / hold, top, extracted (lanes as views) | 0 ps | +52.3 ps / +7.7 ps | top whole run 3 |
| Flat timing across the lane boundary, SS and FF | 0 ps | +87.2 ps setup, +35.6 ps hold | `make check-flat-timing`, `runs/2026-12-21-flat-timing.rst` |
| Clock skew over both levels, SS / FF | 50 ps (own bound) | 27.2 / 30.7 ps; each lane within 17.6 ps of the spine | `make check-clock-tree` |
| Static IR drop, lane (share 0.6%) | 0.6% | 0.433% VDD, 0.396% VSS | lane whole run 5 |
| Static IR drop, top (share 1.8%) | 1.8% | 1.379% VDD, 1.202% VSS | top whole run 3 |
| DRC beyond the stock rules, router markers | 0 | lane 0 and 0, top 0 and 0 | both whole runs |
| Power at the workload | | lane 23.5 mW, top 162.0 mW with the lanes | both whole runs |
| SLVT share of cells | 35% | lane 12.5%, top 12.9% | `make check-targets` |
| Scan shift through every chain | all chains | pass (2 lane chains, 11 top chains) | `make check-scan` |
| Four-state reset, RTL and synthesized netlists | no control output unknown | pass | `make check-xreset` |
| MBIST under gate simulation, synthesized and final netlists | `bist` and `bist_fault` pass | pass at both levels, four start states | gate-level check of both whole runs |
| Lane equivalence, placed netlist to RTL | proven | equivalent | `make equivalence-lane` |

Maps of the static drop of each rail at both levels are in `runs/pictures/` (`make ir-maps`).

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
sign-off checks of both levels. Other targets: `make place-lane`, `make place-top`, `make gds-lane`, `make gds-top`,
`make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each level in `build/handoff/`),
`make checks` (the project's own checks), `make ir-maps`, `make signoff` (every level from the sources to GDS, the
sign-off command on each, then the checks), `make cases`, `make check-model`, `bash scripts/run_bench.sh [RUN...]`.

The project needs the machine's `signoff` command, the open tools OpenROAD, Verilator, Yosys and KLayout, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the four tools named in `tools/README.rst`, which says
which tool runs each step. `build/` holds every generated file and can be deleted.
