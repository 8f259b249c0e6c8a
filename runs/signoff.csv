name,figure,value
puffin_vld,bench_block_gap_cycles,1
puffin_vld,bench_cycles_per_mb,49.3
puffin_vld,cell_area_um2,543848
puffin_vld,core_area_um2,5.4485e+06
puffin_vld,die_area_um2,5.55416e+06
puffin_vld,excepted_endpoints,17918
puffin_vld,exceptions,11
puffin_vld,hold_slack_ns,0.111781
puffin_vld,max_delays_ns,73.33
puffin_vld,period_ns,13.33
puffin_vld,power_mw,57.3402
puffin_vld,setup_slack_ns,2.2455
puffin_vld,synth_cells,35462
puffin_vld,timed_endpoints,52415
puffin_vld,wire_length_um,3.43874e+06
puffin_vld_83,bench_block_gap_cycles,1
puffin_vld_83,bench_cycles_per_mb,49.3
puffin_vld_83,cell_area_um2,543848
puffin_vld_83,core_area_um2,5.4485e+06
puffin_vld_83,die_area_um2,5.55416e+06
puffin_vld_83,excepted_endpoints,17918
puffin_vld_83,exceptions,11
puffin_vld_83,hold_slack_ns,0.111781
puffin_vld_83,max_delays_ns,72
puffin_vld_83,period_ns,12
puffin_vld_83,power_mw,59.6382
puffin_vld_83,setup_slack_ns,1.46316
puffin_vld_83,synth_cells,35462
puffin_vld_83,timed_endpoints,52415
puffin_vld_83,wire_length_um,3.43874e+06
puffin_vld_90,bench_block_gap_cycles,1
puffin_vld_90,bench_cycles_per_mb,49.3
puffin_vld_90,cell_area_um2,543848
puffin_vld_90,core_area_um2,5.4485e+06
puffin_vld_90,die_area_um2,5.55416e+06
puffin_vld_90,excepted_endpoints,17918
puffin_vld_90,exceptions,11
puffin_vld_90,hold_slack_ns,0.111781
puffin_vld_90,max_delays_ns,71.11
puffin_vld_90,period_ns,11.11
puffin_vld_90,power_mw,61.4827
puffin_vld_90,setup_slack_ns,0.573164
puffin_vld_90,synth_cells,35462
puffin_vld_90,timed_endpoints,52415
puffin_vld_90,wire_length_um,3.43874e+06
puffin_vld_clear_eco,bench_block_gap_cycles,1
puffin_vld_clear_eco,bench_cycles_per_mb,49.3
puffin_vld_clear_eco,cell_area_um2,514845
puffin_vld_clear_eco,core_area_um2,5.4485e+06
puffin_vld_clear_eco,die_area_um2,5.55416e+06
puffin_vld_clear_eco,excepted_endpoints,1202
puffin_vld_clear_eco,exceptions,12
puffin_vld_clear_eco,hold_slack_ns,0.074144
puffin_vld_clear_eco,max_delays_ns,73.33
puffin_vld_clear_eco,period_ns,13.33
puffin_vld_clear_eco,power_mw,61.7298
puffin_vld_clear_eco,setup_slack_ns,0.53244
puffin_vld_clear_eco,synth_cells,36472
puffin_vld_clear_eco,timed_endpoints,41553
puffin_vld_clear_eco,wire_length_um,3.36673e+06
puffin_vld_flag_eco,bench_block_gap_cycles,1
puffin_vld_flag_eco,bench_cycles_per_mb,49.3
puffin_vld_flag_eco,cell_area_um2,500709
puffin_vld_flag_eco,core_area_um2,5.4485e+06
puffin_vld_flag_eco,die_area_um2,5.55416e+06
puffin_vld_flag_eco,excepted_endpoints,1202
puffin_vld_flag_eco,exceptions,12
puffin_vld_flag_eco,hold_slack_ns,0.078552
puffin_vld_flag_eco,max_delays_ns,73.33
puffin_vld_flag_eco,period_ns,13.33
puffin_vld_flag_eco,power_mw,61.2805
puffin_vld_flag_eco,setup_slack_ns,0.704675
puffin_vld_flag_eco,synth_cells,36063
puffin_vld_flag_eco,timed_endpoints,41480
puffin_vld_flag_eco,wire_length_um,3.25104e+06
puffin_vld_pclk_eco,bench_block_gap_cycles,1
puffin_vld_pclk_eco,bench_cycles_per_mb,49.3
puffin_vld_pclk_eco,cell_area_um2,500217
puffin_vld_pclk_eco,core_area_um2,5.4485e+06
puffin_vld_pclk_eco,die_area_um2,5.55416e+06
puffin_vld_pclk_eco,excepted_endpoints,1196
puffin_vld_pclk_eco,exceptions,12
puffin_vld_pclk_eco,hold_slack_ns,0.078552
puffin_vld_pclk_eco,max_delays_ns,73.33
puffin_vld_pclk_eco,period_ns,13.33
puffin_vld_pclk_eco,power_mw,61.2681
puffin_vld_pclk_eco,setup_slack_ns,0.704675
puffin_vld_pclk_eco,synth_cells,36007
puffin_vld_pclk_eco,timed_endpoints,41462
puffin_vld_pclk_eco,wire_length_um,3.24066e+06
