{
 "top": "lmm_top",
 "files": [
  "rtl/lmm_sync.sv",
  "rtl/lmm_reset_sync.sv",
  "rtl/lmm_clock_gate.sv",
  "rtl/lmm_sram_256x48.sv",
  "rtl/lmm_stream_port.sv",
  "rtl/lmm_census_patch.sv",
  "rtl/lmm_census_strip.sv",
  "rtl/lmm_feeder.sv",
  "rtl/lmm_sequencer.sv",
  "rtl/lmm_engine.sv",
  "rtl/lmm_tile.sv",
  "rtl/lmm_min.sv",
  "rtl/lmm_fit.sv",
  "rtl/lmm_result_queue.sv",
  "rtl/lmm_job_fifo.sv",
  "rtl/lmm_apb_regs.sv",
  "rtl/lmm_top.sv"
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
   "period_ns": 7.518,
   "target_ns": 7.518
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lmm_top_tb",
  "files": [
   "tb/lmm_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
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
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "lmm_tile"
 ],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lmm_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_patch_cycles",
  "claimed": 1056
 }
}
