{
 "top": "rse_engine",
 "files": [
  "build/eco/src/rtl/rse_slice.v",
  "build/eco/src/rtl/rse_lane.v",
  "build/eco/src/rtl/rse_position_reader.v",
  "build/eco/src/rtl/rse_inflight.v",
  "build/eco/src/rtl/rse_digit_extract.v",
  "build/eco/src/rtl/rse_counter_unit.v",
  "build/eco/src/rtl/rse_perm_port.v",
  "build/eco/src/rtl/rse_sram_256x32.v",
  "build/eco/src/rtl/rse_rf_64x64.v",
  "build/eco/src/rtl/rse_clock_gate.v",
  "build/eco/src/rtl/rse_sync.v",
  "build/eco/src/rtl/rse_reset_sync.v",
  "build/eco/src/rtl/rse_sram_256x256.v",
  "build/eco/src/rtl/rse_apb_regs.v",
  "build/eco/src/rtl/rse_core_link.v",
  "build/eco/src/rtl/rse_cmd_queue.v",
  "build/eco/src/rtl/rse_intake.v",
  "build/eco/src/rtl/rse_staging.v",
  "build/eco/src/rtl/rse_frontend.v",
  "build/eco/src/rtl/rse_hub_queue.v",
  "build/eco/src/rtl/rse_hub_arbiter.v",
  "build/eco/src/rtl/rse_return_steer.v",
  "build/eco/src/rtl/rse_hub.v",
  "build/eco/src/rtl/rse_copy.v",
  "build/eco/src/rtl/rse_prefix.v",
  "build/eco/src/rtl/rse_output.v",
  "build/eco/src/rtl/rse_sequencer.v",
  "build/eco/src/rtl/rse_engine.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rse_engine_tb",
  "files": [
   "build/eco/src/tb/rse_engine_tb.sv"
  ],
  "inc": [
   "build/eco/src/tb"
  ],
  "data": [
   "tests/cases",
   "tests/cases_eco"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=workload_ds",
   "+test=far",
   "+test=identity",
   "+test=sizes",
   "+test=errors",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=short_reset",
   "+test=stalls",
   "+test=queue",
   "+test=flags"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/rse_model.py",
 "macros": [
  "rse_slice",
  "fakeram7_256x32",
  "fakeram7_256x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rse_engine.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_column_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}