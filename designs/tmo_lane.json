{
 "top": "tmo_lane",
 "files": [
  "rtl/lib/clock_gate.sv",
  "rtl/lib/regfile_128x64.sv",
  "rtl/lib/reset_sync.sv",
  "rtl/lib/sram_2048x39.sv",
  "rtl/lib/sram_256x34.sv",
  "rtl/lib/sram_256x64.sv",
  "rtl/lib/sync_bit.sv",
  "rtl/lane/lane_banks.sv",
  "rtl/lane/lane_bist.sv",
  "rtl/lane/lane_blend.sv",
  "rtl/lane/lane_chroma.sv",
  "rtl/lane/lane_grain.sv",
  "rtl/lane/lane_normalize.sv",
  "rtl/lane/lane_settings.sv",
  "rtl/lane/reciprocal_seed.sv",
  "rtl/lane/tmo_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tb_delphos_tmo",
  "files": [
   "rtl/top/ahb_slave.sv",
   "rtl/top/cfg_broadcast.sv",
   "rtl/top/control_unit.sv",
   "rtl/top/core_sequencer.sv",
   "rtl/top/curve_builder.sv",
   "rtl/top/delphos_tmo.sv",
   "rtl/top/divider.sv",
   "rtl/top/frame_store.sv",
   "rtl/top/gated_register.sv",
   "rtl/top/gauss_crossing.sv",
   "rtl/top/grain_ar_mac.sv",
   "rtl/top/grain_fetch.sv",
   "rtl/top/grain_generator.sv",
   "rtl/top/grain_random.sv",
   "rtl/top/grain_unit.sv",
   "rtl/top/histogram_engine.sv",
   "rtl/top/input_stage.sv",
   "rtl/top/loader.sv",
   "rtl/top/mbist_ctrl.sv",
   "rtl/top/output_stage.sv",
   "rtl/top/raster_axis.sv",
   "rtl/top/register_file.sv",
   "rtl/top/settings_core.sv",
   "rtl/top/settings_fabric.sv",
   "rtl/top/status_crossing.sv",
   "rtl/top/tile_sums.sv",
   "tb/sram_fault_pkg.sv",
   "tb/tb_delphos_tmo.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane0",
  "plusargs": [
   "+test=workload",
   "+test=stalls",
   "+test=directed",
   "+test=settings",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=bist",
   "+test=bist_fault",
   "+test=early_sof",
   "+test=from_reset",
   "+test=gauss",
   "+test=virus"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lane.py",
 "macros": [
  "fakeram7_256x34",
  "fakeram_256x64",
  "fakeram7_2048x39",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/tmo_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
