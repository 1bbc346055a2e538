{
 "top": "amu_tile",
 "files": [
  "rtl/amu_apb_regs.v",
  "rtl/amu_assembly.v",
  "rtl/amu_bank.v",
  "rtl/amu_bank_input.v",
  "rtl/amu_clock_gate.v",
  "rtl/amu_completion_queue.v",
  "rtl/amu_dispatch.v",
  "rtl/amu_ingress.v",
  "rtl/amu_lane.v",
  "rtl/amu_lane_fifo.v",
  "rtl/amu_pass_stage.v",
  "rtl/amu_pending_queue.v",
  "rtl/amu_request_switch.v",
  "rtl/amu_reset_sync.v",
  "rtl/amu_response_switch.v",
  "rtl/amu_result_queue.v",
  "rtl/amu_sram_128x64.v",
  "rtl/amu_sram_64x64.v",
  "rtl/amu_sync.v",
  "rtl/amu_tile.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "pclk",
   "period_ns": 5.0,
   "target_ns": 5.0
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
  "top": "amu_tile_tb",
  "files": [
   "tb/amu_ref_model.sv",
   "tb/amu_mesh_model.sv",
   "tb/amu_scoreboard.sv",
   "tb/amu_tile_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=same_word",
   "+test=collisions",
   "+test=credits",
   "+test=opcodes",
   "+test=apb",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=reset_both"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/amu_ref_model.sv",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "amu_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "tools/pnr_tile.mk",
  "sdc": [
   "constraints/tile_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
