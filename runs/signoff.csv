name,figure,value
lmm_tile,bench_cycles,19317
lmm_tile,bench_patch_cycles,1056
lmm_tile,cell_area_um2,365992
lmm_tile,core_area_um2,585514
lmm_tile,die_area_um2,585514
lmm_tile,excepted_endpoints,0
lmm_tile,exceptions,1
lmm_tile,hold_slack_ns,0.119871
lmm_tile,period_ns,7.518
lmm_tile,power_mw,34.9595
lmm_tile,setup_slack_ns,0.689189
lmm_tile,synth_cells,16176
lmm_tile,timed_endpoints,20072
lmm_tile,wire_length_um,832207
lmm_tile_150,bench_cycles,19326
lmm_tile_150,bench_patch_cycles,1056
lmm_tile_150,cell_area_um2,371429
lmm_tile_150,core_area_um2,585514
lmm_tile_150,die_area_um2,585514
lmm_tile_150,excepted_endpoints,0
lmm_tile_150,exceptions,1
lmm_tile_150,hold_slack_ns,0.113919
lmm_tile_150,period_ns,6.666
lmm_tile_150,power_mw,28.4218
lmm_tile_150,setup_slack_ns,0.286953
lmm_tile_150,synth_cells,16222
lmm_tile_150,timed_endpoints,20006
lmm_tile_150,wire_length_um,953530
lmm_top,bench_cycles,19317
lmm_top,bench_patch_cycles,1056
lmm_top,cell_area_um2,609337
lmm_top,core_area_um2,4.65663e+06
lmm_top,die_area_um2,4.85134e+06
lmm_top,excepted_endpoints,168
lmm_top,exceptions,9
lmm_top,hold_slack_ns,0.0781
lmm_top,max_delays_ns,7.518
lmm_top,period_ns,7.518
lmm_top,power_mw,209.484
lmm_top,setup_slack_ns,0.493816
lmm_top,synth_cells,17354
lmm_top,timed_endpoints,33871
lmm_top,wire_length_um,2.4402e+06
lmm_top_150,bench_cycles,19326
lmm_top_150,bench_patch_cycles,1056
lmm_top_150,cell_area_um2,607251
lmm_top_150,core_area_um2,4.65744e+06
lmm_top_150,die_area_um2,4.85218e+06
lmm_top_150,excepted_endpoints,168
lmm_top_150,exceptions,9
lmm_top_150,hold_slack_ns,0.083928
lmm_top_150,max_delays_ns,6.666
lmm_top_150,period_ns,6.666
lmm_top_150,power_mw,183.735
lmm_top_150,setup_slack_ns,0.061974
lmm_top_150,synth_cells,15857
lmm_top_150,timed_endpoints,33912
lmm_top_150,wire_length_um,2.66991e+06
lmm_top_eco,bench_cycles,19317
lmm_top_eco,bench_patch_cycles,1056
lmm_top_eco,cell_area_um2,610736
lmm_top_eco,core_area_um2,4.65663e+06
lmm_top_eco,die_area_um2,4.85134e+06
lmm_top_eco,excepted_endpoints,168
lmm_top_eco,exceptions,9
lmm_top_eco,hold_slack_ns,0.078235
lmm_top_eco,max_delays_ns,7.518
lmm_top_eco,period_ns,7.518
lmm_top_eco,power_mw,209.48
lmm_top_eco,setup_slack_ns,0.455083
lmm_top_eco,synth_cells,17472
lmm_top_eco,timed_endpoints,33871
lmm_top_eco,wire_length_um,2.45014e+06
