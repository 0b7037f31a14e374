{
 "top": "ame",
 "files": [
  "rtl/ame_pkg.sv",
  "rtl/ame_engine_pkg.sv",
  "rtl/ame.sv",
  "rtl/ame_arg_store.sv",
  "rtl/ame_atomic.sv",
  "rtl/ame_clock_gate.sv",
  "rtl/ame_completion.sv",
  "rtl/ame_desc_table.sv",
  "rtl/ame_dispatch.sv",
  "rtl/ame_engine.sv",
  "rtl/ame_host_read.sv",
  "rtl/ame_notify.sv",
  "rtl/ame_reg_port.sv",
  "rtl/ame_registers.sv",
  "rtl/ame_reply_gen.sv",
  "rtl/ame_reply_merge.sv",
  "rtl/ame_request_port.sv",
  "rtl/ame_reset_sync.sv",
  "rtl/ame_revision.sv",
  "rtl/ame_rx.sv",
  "rtl/ame_scoreboard.sv",
  "rtl/ame_slot_list.sv",
  "rtl/ame_sram_256x128.sv",
  "rtl/ame_sram_256x64.sv",
  "rtl/ame_sram_64x256.sv",
  "rtl/ame_sync_bit.sv",
  "rtl/ame_two_place_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ame_tb",
  "files": [
   "model/ame_model.sv",
   "tb/ame_tb_pkg.sv",
   "tb/ame_covers.sv",
   "tb/ame_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=fetch",
   "+test=hazard",
   "+test=reply",
   "+test=slots",
   "+test=errors",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=counterexamples",
   "+test=test_mode",
   "+test=input_delay"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/ame_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/ame_func.sdc",
   "constraints/ame_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
