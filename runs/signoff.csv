name,figure,value
lmm_tile,bench_cycles,19317
lmm_tile,bench_patch_cycles,1056
lmm_tile,cell_area_um2,364923
lmm_tile,core_area_um2,585514
lmm_tile,die_area_um2,585514
lmm_tile,excepted_endpoints,0
lmm_tile,exceptions,1
lmm_tile,hold_slack_ns,0.118341
lmm_tile,period_ns,7.518
lmm_tile,power_mw,34.9592
lmm_tile,setup_slack_ns,0.69215
lmm_tile,synth_cells,16176
lmm_tile,timed_endpoints,20072
lmm_tile,wire_length_um,830489
lmm_top,bench_cycles,19317
lmm_top,bench_patch_cycles,1056
lmm_top,cell_area_um2,606320
lmm_top,core_area_um2,4.65663e+06
lmm_top,die_area_um2,4.85134e+06
lmm_top,excepted_endpoints,168
lmm_top,exceptions,9
lmm_top,hold_slack_ns,0.080811
lmm_top,max_delays_ns,7.518
lmm_top,period_ns,7.518
lmm_top,power_mw,209.035
lmm_top,setup_slack_ns,0.572225
lmm_top,synth_cells,17371
lmm_top,timed_endpoints,33871
lmm_top,wire_length_um,2.44862e+06
