{
 "top": "lmm_top",
 "files": [
  "build/lmm_top_150/src/rtl/lmm_sync.sv",
  "build/lmm_top_150/src/rtl/lmm_reset_sync.sv",
  "build/lmm_top_150/src/rtl/lmm_clock_gate.sv",
  "build/lmm_top_150/src/rtl/lmm_sram_256x48.sv",
  "build/lmm_top_150/src/rtl/lmm_stream_port.sv",
  "build/lmm_top_150/src/rtl/lmm_census_patch.sv",
  "build/lmm_top_150/src/rtl/lmm_census_strip.sv",
  "build/lmm_top_150/src/rtl/lmm_feeder.sv",
  "build/lmm_top_150/src/rtl/lmm_sequencer.sv",
  "build/lmm_top_150/src/rtl/lmm_engine.sv",
  "build/lmm_top_150/src/rtl/lmm_tile.sv",
  "build/lmm_top_150/src/rtl/lmm_min.sv",
  "build/lmm_top_150/src/rtl/lmm_fit.sv",
  "build/lmm_top_150/src/rtl/lmm_result_queue.sv",
  "build/lmm_top_150/src/rtl/lmm_job_fifo.sv",
  "build/lmm_top_150/src/rtl/lmm_apb_regs.sv",
  "build/lmm_top_150/src/rtl/lmm_top.sv"
 ],
 "inc": [],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "spec": "doc/specification.rst",
 "model": "build/lmm_top_150/src/model/lmm_model.py",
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
   "build/lmm_top_150/src/tb/lmm_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/lmm_top_150/src/tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=workload +cases=build/lmm_top_150/src/tests/cases",
   "+test=backpressure +seed=1 +cases=build/lmm_top_150/src/tests/cases",
   "+test=backpressure +seed=2 +cases=build/lmm_top_150/src/tests/cases",
   "+test=phases +seed=1 +cases=build/lmm_top_150/src/tests/cases",
   "+test=search +cases=build/lmm_top_150/src/tests/cases",
   "+test=frames +cases=build/lmm_top_150/src/tests/cases",
   "+test=sequencing +cases=build/lmm_top_150/src/tests/cases",
   "+test=core_reset +cases=build/lmm_top_150/src/tests/cases",
   "+test=apb_reset +cases=build/lmm_top_150/src/tests/cases",
   "+test=reset_sweep +seed=1 +cases=build/lmm_top_150/src/tests/cases",
   "+test=reset_sweep +seed=2 +cases=build/lmm_top_150/src/tests/cases",
   "+test=registers +cases=build/lmm_top_150/src/tests/cases"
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
   "constraints/lmm_top_150.sdc"
  ]
 },
 "goal": {
  "figure": "bench_patch_cycles",
  "claimed": 1056
 }
}
