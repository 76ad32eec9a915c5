# Delphos-TMO

Delphos-TMO is the HDR-to-SDR tone mapper of an 8K TV decoder SoC. It takes four 10-bit PQ YCbCr 4:4:4 pixels a
cycle at 1.0 GHz, maps each through a bilinear, range-weighted blend of four local tone curves built from the
previous frame's tile histograms, scales chroma by the luma ratio, and adds AV1 luma film grain. It is built in
ASAP7 as a top level (`delphos_tmo`, 11 SRAMs) with four hardened lane partitions (`tmo_lane`, 4 SRAMs each).

![Routed top level](runs/pictures/delphos_tmo_routed_small.png)

## Status

**Release 2.4 mends the order of `STATUS`**: release 2.3's function with `TEMPLATE_VALID` and `BIST_FAIL_ANY`
final in the first `STATUS` read that shows `BIST_DONE`, as the interface states, and `ID` 0x544D0104. Release 2.3
could return 0x402 there (the template still valid) at some phases of the two clocks, and the last test's
`BIST_FAIL_ANY` in a back-to-back poll. The mend is in the status crossing (two flops), and the top is laid out
again on release 2.1's lane, in the grade's outline and on its pins. Level `delphos_tmo_1g1_order`, change folder
`eco/status_order/` (RTL, model, cases and testbench patches, `status_order.mk`), configuration
`signoff/delphos_tmo_1g1_order.toml`. The top-level testbench cannot compare the reads of a poll, so a testbench of
its own drives the top through ten MBIST and generation trials at swept phases and compares every read: it fails on
release 2.3's RTL at both clock periods at its recorded first error and passes on release 2.4's (`make
check-unit-order`). Record: `runs/2026-12-25-status-order.rst`.

**Release 2.4 is commit `e17337e`, and it is signed off.** `make signoff` in a fresh clone of that commit, with an
empty `build/`, rebuilt every laid-out level of releases 1.0, 2.0, 2.1, 2.3 and 2.4, held releases 1.0, 2.0, 2.1
and 2.3 byte-equal to the committed digest list (21 of 21 files), and gave **SIGNOFF PASS** for `tmo_lane_1g1_spare`
(30 passed) and `delphos_tmo_1g1_order` (31, `record` included); `make checks-order` passed (5 of 5, the spare
checks of both levels, the revision check at 0x544D0104), in 1 h 47 min (`runs/2026-12-25-release-2.4.rst`).
Release 2.4's figures: setup +39.5 / +156.2 / +207.4 ps at SS / TT / FF, hold +35.2 / +23.5 / +14.1 ps, 204.6 mW
at the virus, drop 1.386% / 1.478%, DRC 0, `frozen` ports, pins, pin order and outline unchanged against release
2.1's top, mutants 26 of 30 and 19 of 20, coverage 98.8% / 96.3%, flat boundary slack +50.0 / +38.6 ps, skew 23.0
/ 24.5 ps over both levels. The read order testbench is outside the sign-off bench, which takes twelve runs at
most; CI runs it on both RTLs. CI passed on `e17337e` in a clean clone with an empty HOME (32 of 32 in 38
minutes). The commits after `e17337e` change documents and run records only.

**Release 2.3 mends seven faults at the ports**: release 2.2's function with the early-`sof` refill race, the grain
command queued behind a running generation, the command torn by a fabric reset, MBIST waiting for a generation, the
one-beat first line, the accesses just after a fabric reset and the request-window erratum mended in the RTL, and
`ID` 0x544D0103. Its top is laid out again on release 2.1's lane, with its own spare fabric and revision field, in
the grade's outline and on release 2.1's pins. Level `delphos_tmo_1g1_fix`, change folder `eco/port_fix/` (RTL,
model, cases and unit testbench patches, `port_fix.mk`), configuration `signoff/delphos_tmo_1g1_fix.toml`. Each
fault has a case that fails on release 2.2's RTL at its recorded fault and passes on release 2.3's (`make
check-fix-runs`, `make check-unit-fix`). Record: `runs/2026-12-24-port-fix.rst`.

**Release 2.3 is commit `83172ba`, and it is signed off.** `make signoff` in a fresh clone of that commit, with an
empty `build/`, rebuilt every laid-out level of releases 1.0, 2.0, 2.1 and 2.3, held releases 1.0, 2.0 and 2.1
byte-equal to the committed digest list (18 of 18 files), and gave **SIGNOFF PASS** for `tmo_lane_1g1_spare` (30
passed) and `delphos_tmo_1g1_fix` (31, `record` included); `make checks-fix` passed (5 of 5, the spare checks of both
levels, the revision check at 0x544D0103), in 1 h 31 min (`runs/2026-12-24-release-2.3.rst`). Release 2.3's
figures: setup +57.7 / +170.6 / +223.0 ps at SS / TT / FF, hold +41.7 / +27.1 / +16.3 ps, 204.8 mW at the virus,
drop 1.385% / 1.477%, DRC 0, `frozen` ports, pins, pin order and outline unchanged against release 2.1's top, mutants
26 of 30 and 18 of 20, coverage 98.8% / 96.3%, flat boundary slack +67.1 / +42.2 ps, skew 23.9 / 22.9 ps over both
levels. The six new runs are outside the sign-off bench, which takes twelve runs at most; CI runs them on both RTLs.
CI passed on `83172ba` in a clean clone with an empty HOME (29 of 29 in 35 minutes).

**Release 2.2 adds `CURVE_HOLD` by metal alone**: release 2.1's top with a setting that stops the curve builder from
replacing the curves in use (`CLIP_LIMIT[16]`, across a channel change or a decoder mute) and `ID` 0x544D0102, made
by wires and vias on the base with every cell and fill cell in place. Level `delphos_tmo_1g1_hold`, change folder
`eco/curve_hold/` (RTL, model, testbench and cases patches, the gate-level form on the spare kinds, the generated edit
list and used spares), stage `flow/metal_eco.tcl` (`make hold-eco` at `a96cf76`). 27 spares are used (6 flops, 20
gates, one buffer); 72 nets changed, all listed, on M2 to M7; 12 of 49 GDS layers differ from release 2.1's, none
below M2.
Record: `runs/2026-12-23-hold.rst`.

**Release 2.2 is commit `a96cf76`, and it is signed off.** `make signoff-all` in a fresh clone of that commit, with
an empty `build/`, rebuilt every level of every release, held releases 1.0 to 2.1 byte-equal to the committed digest
list (21 of 21 files), and gave **SIGNOFF PASS** for all eight configurations: `tmo_lane` (29 passed), `delphos_tmo`
(30), `delphos_tmo_line_event` (31), `tmo_lane_1g1` (30), `delphos_tmo_1g1` (31), `tmo_lane_1g1_spare` (30),
`delphos_tmo_1g1_spare` (31) and `delphos_tmo_1g1_hold` (31, `record` included). The project's checks passed on all
five tops (5 of 5 each), with the spare and revision checks on releases 2.1 and 2.2 (`ID` 0x544D0102 on 2.2's final
netlist), in 3 h 57 min with three chains of runs side by side (`runs/2026-12-23-release-2.2.rst`). Release 2.2's
figures: setup +56.2 / +166.7 / +219.0 ps at SS / TT / FF, hold +42.3 / +27.3 / +13.1 ps, 204.7 mW at the virus,
drop 1.386% / 1.478%, DRC 0, `frozen` base layers, ports, pins, pin order and outline unchanged against release 2.1,
mutants 26 of 30 and 20 of 20, coverage 99.0% / 97.1%, flat boundary slack +59.3 / +38.8 ps, skew 33.6 / 36.6 ps.
CI passed on `a96cf76` in a clean clone with an empty HOME (28 of 28 in 31 minutes). Release 2.2's metal-only
flows and its checks left the build and CI with release 2.3, and run at `a96cf76`.

**Release 2.1 is the ECO-ready base of the 1.1 GHz grade**: release 2.0 laid out again with a spare-cell fabric in
both levels (44 groups, 660 cells in the lane; 106 groups, 1,590 cells in the top's spine) and a revision field
(`ID[7:0]`) of eight tie-cell pairs that metal alone can change, in release 2.0's outlines and on its pins, with the
same function, constraints and `ID` (0x544D0101). Levels `tmo_lane_1g1_spare` and `delphos_tmo_1g1_spare`
(`flow/spare_base.mk`, the revision patch in `eco/revision/`); the fabric is derived from a class of fix in
`doc/floorplan.rst` (Release 2.1). A metal-only stage (`flow/metal_eco.tcl`, `make metal-eco`) was tried on a copy of
the base's top: it moved every revision bit (0x01 to 0xFE) on M2, M3 and their vias alone, and the trial's netlist
reads 0x544D01FE. Records: `runs/2026-12-23-base.rst` and `runs/2026-12-23-trial.rst`.

**Release 2.1 is commit `a34701f`, and it is signed off.** `make signoff` in a fresh clone of that commit rebuilt
every level of releases 1.0, 1.1, 2.0 and 2.1 from the sources to GDS and views and gave **SIGNOFF PASS** for
`tmo_lane` (29 passed), `delphos_tmo` (30), `delphos_tmo_line_event` (31), `tmo_lane_1g1` (30), `delphos_tmo_1g1`
(31), `tmo_lane_1g1_spare` (30) and `delphos_tmo_1g1_spare` (31); the project's checks passed on all four tops (5 of
5 each) with the spare and revision checks on the base, and the trial's five checks and revision reads passed, in
189 minutes, with every figure equal to `runs/signoff.csv` and no changed file in the clone
(`runs/2026-12-23-release-2.1.rst`). CI passed on `a34701f` in a clean clone with an empty HOME (24 of 24 in 19.6
minutes). The commits after `a34701f` change documents, run records and pictures only.

**Release 2.0 is commit `90ef590`, and it is signed off** (`runs/2026-12-22-release-2.0.rst`): release 1.1's function
with `clk` at 908 ps (4.405 Gpixel/s), levels `tmo_lane_1g1` and `delphos_tmo_1g1` (`flow/speed_grade.mk`). **Release
1.1 is commit `3c07e64`, and it is signed off** (`runs/2026-12-22-release-1.1.rst`): the output line event as a
functional ECO on release 1.0's routed top (`eco/line_event/`). **Release 1.0 is commit `c1b19d8`, and it is signed
off** (`runs/2026-12-21-release.rst`). The stage sequences are now one make function for each kind of level; the
layouts of releases 1.0, 1.1 and 2.0 rebuilt by release 2.1's run are byte-equal to those of release 2.0's run
(`runs/2026-12-23-release-2.1.rst`).

Open items are the project's own rows in `signoff/pending`, listed weaknesses of the testbench, none a failing
sign-off item: the twelve runs take 40 to 50 s in the sign-off checks against the 40 s that keeps gate simulation
quick, the latency rule's allowance while `pix_in_ready` is low, `irq` between STATUS reads, the fault table's match
on macro names, the edges of the line event's reset windows, and three things that no top-level run can reach, for
which CI runs the unit testbenches as stand-ins (`make check-unit`). The limits of release 2.3's cases and of release
2.4's read order testbench are listed in `doc/verification.rst` (Release 2.3, Release 2.4). Power and drop rest on the
kit's placeholder SRAM views and the specification's SRAM power figures (`doc/integration.rst`, Estimates).

RTL freeze is declared at commit `30f85d3`. The lane outline is 65.934 by 132.84 um (8,759 um2) and the top 255.15
by 277.56 um (70,820 um2), the locked outline goals, which releases 1.1 to 2.4 keep.

The table gives the targets against the release runs of 1.0, 1.1, 2.0 and 2.1, whose figures for 2.1 equal those of
lane run 3 and top run 1 of `runs/2026-12-23-base.rst`, and for release 2.2 its release run
(`runs/2026-12-23-release-2.2.rst`, the lane is release 2.1's), in which every earlier level gave the figures below
again (`record` within 2% at each), and for release 2.3 its release run (`runs/2026-12-24-release-2.3.rst`, the
lane is release 2.1's), whose figures equal those of the working run in `runs/2026-12-24-port-fix.rst`, and for
release 2.4 its release run (`runs/2026-12-25-release-2.4.rst`, the lane is release 2.1's), whose figures equal
those of the working run in `runs/2026-12-25-status-order.rst` but for the control mutants (19 of 20 against 18).

| target | limit | lane 1.0 | top 1.0 | top 1.1 | lane 2.0 | top 2.0 | lane 2.1 | top 2.1 | top 2.2 | top 2.3 | top 2.4 | run |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Throughput, workload at minimum blanking | 4.0 Gpixel/s (2.x: 4.4) | | 4.0000 | 4.0000 | 4.4053 | 4.4053 | 4.4053 | 4.4053 | 4.4053 | 4.4053 | 4.4053 | bench `workload` |
| Latency with no stall | 24 cycles | | 22 | 22 | 22 | 22 | 22 | 22 | 22 | 22 | 22 | bench `workload` |
| Top-level testbench | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12, with the hold's cases | 12 of 12, and the six new runs | 12 of 12, the six runs of 2.3, the read order testbench | bench and gate simulation of both netlists |
| Mutants caught, all / control | 85% of 30, 70% of 20 | 26, 18 | 26, 19 | 26, 19 | 26, 18 | 26, 19 | 26, 18 | 26, 19 | 26, 20 | 26, 18 | 26, 19 | sign-off runs |
| Coverage, lines and branches | 90% | 100%, 97.8% | 99.0%, 97.1% | 99.0%, 97.1% | 100%, 97.8% | 99.0%, 97.1% | 100%, 97.8% | 99.0%, 97.1% | 99.0%, 97.1% | 98.8%, 96.3% | 98.8%, 96.3% | sign-off runs |
| Setup / hold, extracted, SS, TT and FF | 0 ps | +41.6 / +8.3 | +87.5 / +10.0 | +66.7 / +4.5 | +44.3 / +9.4 | +36.2 / +6.1 | +44.5 / +8.4 | +54.6 / +13.0 | +56.2 / +13.1 | +57.7 / +16.3 | +39.5 / +14.1 | sign-off runs |
| Flat timing across the lane boundary, setup / hold | 0 ps | | +125.9 / +36.8 | +125.0 / +36.7 | | +62.2 / +43.2 | | +59.3 / +38.8 | +59.3 / +38.8 | +67.1 / +42.2 | +50.0 / +38.6 | `make check-flat-timing`, `checks-eco`, `checks-1g1`, `checks-spare` |
| Clock skew over both levels, SS / FF | 50 ps (own bound) | | 31.4 / 25.0 | 44.5 / 25.5 | | 25.5 / 20.5 | | 33.6 / 36.5 | 33.6 / 36.6 | 23.9 / 22.9 | 23.0 / 24.5 | `make check-clock-tree` and the same |
| Static drop at the virus power, VDD / VSS (share) | 0.6% lane, 1.8% top | 0.236%, 0.305% | 1.237%, 1.321% | 1.237%, 1.321% | 0.224%, 0.309% | 1.369%, 1.461% | 0.232%, 0.266% | 1.386%, 1.478% | 1.386%, 1.478% | 1.385%, 1.477% | 1.386%, 1.478% | sign-off runs |
| Static drop, bump to lane cell | 2.4% (3% at 1.25 times) | | 1.473%, 1.626% | 1.473%, 1.626% | | 1.593%, 1.770% | | 1.618%, 1.744% | 1.618%, 1.744% | 1.617%, 1.743% | 1.618%, 1.744% | lane and top figures added |
| Power at the virus | | 28.4 mW | 183.6 mW | 183.6 mW | 31.5 mW | 202.5 mW | 31.9 mW | 204.7 mW | 204.7 mW | 204.8 mW | 204.6 mW | sign-off runs |
| DRC beyond the stock rules, router markers | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | sign-off runs |
| Outline | 8,759 um2 lane, 70,820 um2 top | 8,758.7 | 70,819.4 | 70,819.4 | 8,758.7 | 70,819.4 | 8,758.7 | 70,819.4 | 70,819.4 | 70,819.4 | 70,819.4 | goals |
| Ports, pins, pin order, outline against the release | unchanged | | | unchanged (placement too) | unchanged | unchanged | unchanged | unchanged | unchanged, base layers too | unchanged | unchanged | `frozen` |
| SLVT share of cells | 35% | 11.8% | 10.2% | 10.7% | 13.1% | 12.3% | 13.5% | 11.9% | 11.9% | 11.4% | 12.0% | `make check-targets` and the same |
| Scan shift through every chain | all chains | 2 chains | 11 chains | 11 chains | 2 chains | 11 chains | 2 chains | 11 chains | 11 chains | 11 chains | 11 chains | `make check-scan` and the same |
| Four-state reset | no control output unknown | | pass | pass | | pass | | pass | pass | pass | pass | `make check-xreset` and the same |
| Spare fabric: reach, class of fix within 30 um | 20 um; 8 flops, 40 gates, 8 buffers | | | | | | 11.4 um; 11, 49, 10 | 16.5 um; 10, 44, 10 | 27 used; 12, 52, 12 left by the change | 17.4 um; 10, 45, 10 | 18.6 um; 10, 44, 8 | `make check-spares-lane`, `check-spares-top` |
| Revision field: each bit moved by metal reads inverted | 8 of 8 | | | | | | | 8 of 8 | 8 of 8 (0x544D0102) | 8 of 8 (0x544D0103) | 8 of 8 (0x544D0104) | `make check-revision` |
| Trial of a metal-only change: frozen base layers, routing, DRC, LVS, slack | pass | | | | | | | pass, 8 nets on M2 and M3, slack as the base | the change: 72 nets on M2 to M7, 12 layers |  |  | `make metal-eco-signoff` |
| ECO: cells added, removed, nets rerouted | 1,050, 90, 1,650 (own goals) | | | 932, 79, 1,471 | | | | |  |  |  | goals |

Maps of the static drop of each rail at both levels of both releases, at the virus power and on the scale of each
level's share, are in `runs/pictures/` (`make ir-maps`, `make ir-maps-1g1`), with the attempts behind the grids in
`runs/2026-12-21-virus-ir.rst`. The cells of the ECO on the routed top are in
`runs/pictures/delphos_tmo_line_event_cells.png` (`make eco-pictures`), and the grade's placed and routed layouts in
`runs/pictures/*_1g1_*.png` (`make pictures-1g1`).

## Hand-off views

`make handoff` builds every laid-out level from the sources and copies its views into `build/handoff/LEVEL/`, where
LEVEL is `tmo_lane`, `delphos_tmo` (release 1.0), or `tmo_lane_1g1` and `delphos_tmo_1g1` (release 2.0, files named
after the level, from `make route-lane-1g1`, `gds-lane-1g1`, `views-lane-1g1` and the same for `-top-1g1`, with the
grade's constraints), or `tmo_lane_1g1_spare` and `delphos_tmo_1g1_spare` (release 2.1, the same way, with the
grade's constraints under the level's name and the spare list `LEVEL.spares.tsv`: instance, kind, clock, x and y),
or `delphos_tmo_1g1_fix` and `delphos_tmo_1g1_order` (the tops of releases 2.3 and 2.4, the same way, whose lane is
release 2.1's). The views of releases 1.1
and 2.2 are made at release 2.2's commit. The top reads the lane through its LEF and Liberty views alone,
in the flow and in its sign-off run; the flat-timing check times the lanes' netlists inside the top.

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
sign-off checks of both levels. For release 1.1's sources it checks the line event's cases patch
(`make check-eco-cases`), and it runs the unit testbenches with their planted faults (`make check-unit`). For
release 2.0 it runs the lock, design and bench of the grade's top at 908 ps, takes the grade's lane through
placement with the same checks and proof, and runs the early checks of both grade levels. For release 2.1 it runs
the lock, design and bench of the base's top, the proof of the revision patch against release 1.1, the base's lane
through routing with its floorplan and spare checks, and the revision check's bad case. For release 2.3 it runs the
model's tests (`make check-fix-model`), the cases patch against its generator (`make check-fix-cases`), the six new
runs on both RTLs (`make check-fix-runs`), the lock, design and bench of its configuration, the fabric reset's unit
testbench on both RTLs (`make check-unit-fix`). For release 2.4 it runs the model's tests (`make
check-order-model`), the cases patch against its generator (`make check-order-cases`), release 2.3's six new runs on
release 2.4's RTL (`make check-order-runs`), the lock, design and bench of its configuration, the read order
testbench on both RTLs (`make check-unit-order`), and the top's synthesis with its early check. Other targets:
`make place-lane`, `make place-top`, `make gds-lane`, `make gds-top`, `make handoff` (the views above), `make
pictures`, `make congestion-lane`, `make congestion-top`, `make checks` (the project's own checks), `make ir-maps`,
`make signoff` and `make signoff-all` (below), `make cases`, `make check-model`, `bash scripts/run_bench.sh
[RUN...]`. For release 2.0: `make place-lane-1g1`, `make route-lane-1g1`, `make place-top-1g1`, `make
route-top-1g1`, `make checks-1g1`, `make pictures-1g1` and `make ir-maps-1g1`. For release 2.1: `make base-src` (the
sources with the revision patch), `make place-lane-spare`, `make route-lane-spare`, `make place-top-spare`, `make
route-top-spare`, `make checks-spare` (the project's checks with the spare and revision checks), `make
check-revision-rtl`, `make spare-pictures`, `make pictures-spare`, `make ir-maps-spare` and `make workload-power
LEVELS="..."` (typical power of any level). For release 2.3: `make fix-src` (release 2.2's sources with the port
fix patches), `make fix-cases` (the cases patch from the patched generator), `make synth-top-fix`, `make
place-top-fix`, `make route-top-fix`, `make gds-top-fix`, `make views-top-fix`, `make checks-fix`, `make
pictures-fix` and `make ir-maps-fix`. For release 2.4: `make order-src` (release 2.3's sources with the status order
patches), `make order-cases`, `make synth-top-order`, `make place-top-order`, `make route-top-order`, `make
gds-top-order`, `make views-top-order`, `make checks-order`, `make pictures-order` and `make ir-maps-order`.

The changes on routed tops are outside the build and CI since release 2.3, whose layout and release 2.4's need none of
them: release 1.1's functional ECO (`eco/eco.mk`, `flow/eco/`), the metal-only stage and its trial
(`flow/metal_eco.mk`, `eco/revision/trial.mk`) and release 2.2's curve hold by metal (`eco/curve_hold/curve_hold.mk`
with `compare.mk`, the gate list, edit list and used spares). Their sources parts, which later releases start from,
are `eco/line_event/sources.mk` and `eco/curve_hold/sources.mk`. They run at commit `a96cf76` (release 2.2), whose
README lists their targets (`make route-eco`, `make hold-eco`, `make metal-eco`, `make checks-eco`, `make checks-hold`
and the rest); `make grade-pins`, which reads release 1.1's routed top, runs there too.

`make signoff` builds every laid-out level of every release from the sources to GDS and checks that the final DEF,
routed netlist and GDS of each level of releases 1.0, 2.0, 2.1 and 2.3 are byte-equal to those whose digests are
committed in `signoff/release_digests.tsv` (`make check-release-digests`, and `make release-digests` writes the list
from a build). It then runs the sign-off command on the configurations of the current release, `tmo_lane_1g1_spare`
and `delphos_tmo_1g1_order` in that order (`make signoff-current`), and the project's checks on its top with the spare
and revision checks (`make checks-order`). `make signoff-all` does the same rebuild and digest check, then signs off
the seven configurations of releases 1.0, 2.0, 2.1, 2.3 and 2.4 and runs the checks on their five tops. Its runs form
three chains, each lane ahead of the tops that read its run, and two chains run side by side at half the threads each
(`SIGNOFF_CHAIN_JOBS=3` runs all three at a third each, `SIGNOFF_PAIR_THREADS` sets the threads of each). Both targets
go on past a failed step and fail at the end, and `build/signoff/times.tsv` gives the start and end of each run.

The project needs the machine's `signoff` command, the open tools OpenROAD, Verilator, Yosys and KLayout, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the four tools named in `tools/README.rst`, which says
which tool runs each step. `build/` holds every generated file and can be deleted.
