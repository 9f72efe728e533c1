{
 "top": "lmm_tile",
 "files": [
  "rtl/lmm_clock_gate.sv",
  "rtl/lmm_engine.sv",
  "rtl/lmm_tile.sv"
 ],
 "inc": [],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "spec": "doc/specification.rst",
 "model": "model/lmm_model.py",
 "platform": "ihp-sg13g2",
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.666,
   "target_ns": 6.666
  }
 ],
 "bench": {
  "top": "lmm_top_tb",
  "files": [
   "rtl/lmm_sync.sv",
   "rtl/lmm_reset_sync.sv",
   "rtl/lmm_sram_256x48.sv",
   "rtl/lmm_stream_port.sv",
   "rtl/lmm_census_patch.sv",
   "rtl/lmm_census_strip.sv",
   "rtl/lmm_feeder.sv",
   "rtl/lmm_sequencer.sv",
   "rtl/lmm_min.sv",
   "rtl/lmm_fit.sv",
   "rtl/lmm_result_queue.sv",
   "rtl/lmm_job_fifo.sv",
   "rtl/lmm_apb_regs.sv",
   "rtl/lmm_top.sv",
   "tb/lmm_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "instance": "dut.u_tile0",
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=1",
   "+test=backpressure +seed=2",
   "+test=phases +seed=1",
   "+test=search",
   "+test=frames",
   "+test=sequencing",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=reset_sweep +seed=1",
   "+test=reset_sweep +seed=2",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "macros": [],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lmm_tile_150.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 }
}
