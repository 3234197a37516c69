{
 "top": "rse_slice",
 "files": [
  "rtl/rse_slice.v",
  "rtl/rse_lane.v",
  "rtl/rse_position_reader.v",
  "rtl/rse_inflight.v",
  "rtl/rse_digit_extract.v",
  "rtl/rse_counter_unit.v",
  "rtl/rse_perm_port.v",
  "rtl/rse_sram_256x32.v",
  "rtl/rse_rf_64x64.v",
  "rtl/rse_clock_gate.v"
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
  "sync": false
 },
 "more_resets": [],
 "bench": {
  "top": "rse_engine_tb",
  "files": [
   "rtl/rse_sync.v",
   "rtl/rse_reset_sync.v",
   "rtl/rse_sram_256x256.v",
   "rtl/rse_apb_regs.v",
   "rtl/rse_core_link.v",
   "rtl/rse_cmd_queue.v",
   "rtl/rse_intake.v",
   "rtl/rse_staging.v",
   "rtl/rse_frontend.v",
   "rtl/rse_hub_queue.v",
   "rtl/rse_hub_arbiter.v",
   "rtl/rse_return_steer.v",
   "rtl/rse_hub.v",
   "rtl/rse_copy.v",
   "rtl/rse_prefix.v",
   "rtl/rse_output.v",
   "rtl/rse_sequencer.v",
   "rtl/rse_engine.v",
   "tb/rse_engine_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=far",
   "+test=identity",
   "+test=sizes",
   "+test=errors",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=short_reset",
   "+test=stalls",
   "+test=queue"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0"
 },
 "spec": "doc/specification.rst",
 "model": "model/rse_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/rse_slice.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}