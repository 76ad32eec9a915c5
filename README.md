# Delphos-TMO

Delphos-TMO is the HDR-to-SDR tone mapper of an 8K TV decoder SoC. It takes four 10-bit PQ YCbCr 4:4:4 pixels a
cycle at 1.0 GHz, maps each through a bilinear, range-weighted blend of four local tone curves built from the
previous frame's tile histograms, scales chroma by the luma ratio, and adds AV1 luma film grain. It is built in
ASAP7 as a top level (`delphos_tmo`, 11 SRAMs) with four hardened lane partitions (`tmo_lane`, 4 SRAMs each).

![Routed top level](runs/pictures/delphos_tmo_routed_small.png)

## Status

**Release 1.0 is commit `c1b19d8`, and it is signed off.** `make signoff` in a fresh clone of that commit rebuilt
both levels from the sources to GDS and views and gave **SIGNOFF PASS** at both (`tmo_lane`: 28 passed;
`delphos_tmo`: 29 passed), with power and static drop at the power-virus run, and the project's own checks passed
(`checks: 5 passed, 0 failed`), in 45 minutes, with no changed file in the clone afterwards
(`runs/2026-12-21-release.rst`). CI passed on that commit. Later commits change documents, run records and the project's own rows of
`signoff/pending` only.

Open items are the project's own rows in `signoff/pending`, all listed weaknesses of the testbench, none a failing
sign-off item: the twelve runs take 40 to 50 s together in the sign-off checks against the 40 s that keeps gate simulation quick, a lane
mutant that no top-level run can reach, the latency rule's allowance while `pix_in_ready` is low, `irq` between
STATUS reads, and the fault table's match on macro names. Power and drop rest on the kit's placeholder SRAM views
and the specification's SRAM power figures (`doc/integration.rst`, Estimates).

RTL freeze is declared at commit `30f85d3`. Later RTL changes need a reason from a report, a review or a failing
test, and there were none. The lane outline is 65.934 by 132.84 um (8,759 um2) and the top 255.15 by 277.56 um
(70,820 um2), the locked outline goals.

The table gives the targets against the figures of the release run, which equal those of the last whole runs on the
working layouts (lane run 8, top run 4 with its mutation check repeated).

| target | limit | measured | run |
|---|---|---|---|
| Throughput, workload at minimum blanking | 4.0 Gpixel/s | 4.0000 Gpixel/s | bench `workload` |
| Latency with no stall | 24 cycles | 22 cycles, every beat timed | bench `workload` |
| Top-level testbench | every run passes | 12 of 12 on the RTL and on both netlists of each level | bench and gate-level checks of the release run |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 95% (19 of 20) | release run |
| Mutants caught, lane | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), 90% (18 of 20) | release run |
| Coverage, lines and branches | 90% | top 99.0% and 97.1%; lane 100% and 97.8% | release run |
| Setup / hold, lane, extracted, SS, TT and FF | 0 ps | +41.6 ps / +8.3 ps | release run |
| Setup / hold, top, extracted (lanes as views) | 0 ps | +87.5 ps / +10.0 ps | release run |
| Flat timing across the lane boundary, SS and FF | 0 ps | +125.9 ps setup, +36.8 ps hold | `make check-flat-timing` |
| Clock skew over both levels, SS / FF | 50 ps (own bound) | 31.4 ps / 25.0 ps; each lane within 13.0 ps of the spine | `make check-clock-tree` |
| Static drop at the virus power, lane (share 0.6%) | 0.6% | 0.236% VDD, 0.305% VSS | release run |
| Static drop at the virus power, top (share 1.8%) | 1.8% | 1.237% VDD, 1.321% VSS | release run |
| Static drop, bump to lane cell, at the virus power | 2.4% (3% at 1.25 times) | 1.473% VDD, 1.626% VSS | release run |
| Power at the virus | | lane 28.4 mW, top 183.6 mW with the lanes | release run, `runs/2026-12-21-virus.rst` |
| Power at the workload (typical) | | lane 23.5 mW, top 162.0 mW | lane run 5, top run 3 (earlier layouts) |
| DRC beyond the stock rules, router markers | 0 | lane 0 and 0, top 0 and 0 | release run |
| Outline | 8,759 um2 lane, 70,820 um2 top | 8,758.7 and 70,819.4 um2 | goals of the release run |
| SLVT share of cells | 35% | lane 11.8%, top 10.2% | `make check-targets` |
| Partition utilization, widest plain channel | 56%, 12 um | 57.7%, 11.88 um | `make check-targets` |
| Scan shift through every chain | all chains | pass (2 lane chains, 11 top chains) | `make check-scan` |
| Four-state reset, RTL and synthesized netlists | no control output unknown | pass | `make check-xreset` |
| MBIST, all 27 SRAMs faulted, under gate simulation | `bist` and `bist_fault` pass | pass at both levels, four start states | gate-level check of the release run |
| Lane equivalence, placed netlist to RTL | proven | equivalent | `make equivalence-lane` |

Maps of the static drop of each rail at both levels, at the virus power and on the scale of each level's share, are
in `runs/pictures/` (`make ir-maps`), with the attempts behind the grids in `runs/2026-12-21-virus-ir.rst`.

## Hand-off views

`make handoff` builds both levels from the sources and copies their views into `build/handoff/LEVEL/`, where LEVEL
is `tmo_lane` or `delphos_tmo`. The top reads the lane through its LEF and Liberty views alone, in the flow and in
its sign-off run; `make check-flat-timing` times the lanes' netlists inside the top.

| view | file in `build/handoff/LEVEL/` | built by | also in `build/LEVEL/` |
|---|---|---|---|
| routed database and its DEF | `LEVEL.odb`, `LEVEL.def` | `make route-lane`, `make route-top` | `6_2_final.odb`, `6_2_final.def` |
| layout | `LEVEL.gds` | `make gds-lane`, `make gds-top` | `LEVEL.gds` |
| abstract (lane: M4 signal pins, M7 supply pins) | `LEVEL.lef` | `make views-lane`, `make views-top` | `LEVEL.lef` |
| timing views at SS, TT and FF | `LEVEL_ss.lib`, `LEVEL_tt.lib`, `LEVEL_ff.lib` | `make views-lane`, `make views-top` | same names |
| routed netlist | `LEVEL.v` | `make route-lane`, `make route-top` | `6_2_final.v` |
| parasitics (the kit has one set of extraction rules, so one SPEF serves every corner) | `LEVEL.spef` | `make route-lane`, `make route-top` | `6_2_final.spef` |
| constraints of the functional and shift modes | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | copied from `constraints/` | |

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
`make handoff` (the views above), `make pictures`, `make congestion-lane`, `make congestion-top`,
`make checks` (the project's own checks), `make ir-maps`, `make signoff` (every level from the sources to GDS, the
sign-off command on each, then the checks), `make cases`, `make check-model`, `bash scripts/run_bench.sh [RUN...]`.

The project needs the machine's `signoff` command, the open tools OpenROAD, Verilator, Yosys and KLayout, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the four tools named in `tools/README.rst`, which says
which tool runs each step. `build/` holds every generated file and can be deleted.
