name,figure,value
imc,bench_output_interval_cycles,12
imc,bench_training_interval_frames,8
imc,cell_area_um2,12133.8
imc,core_area_um2,26247.8
imc,die_area_um2,27695.1
imc,excepted_endpoints,168
imc,exceptions,12
imc,hold_slack_ns,0.004869
imc,max_delays_ns,10.6782
imc,period_ns,0.678168
imc,power_mw,160.976
imc,setup_slack_ns,0.030681
imc,synth_cells,75768
imc,timed_endpoints,50904
imc,wire_length_um,514682
imc_1_1,bench_output_interval_cycles,12
imc_1_1,bench_training_interval_frames,8
imc_1_1,cell_area_um2,12137.4
imc_1_1,core_area_um2,26247.8
imc_1_1,die_area_um2,27695.1
imc_1_1,excepted_endpoints,168
imc_1_1,exceptions,12
imc_1_1,hold_slack_ns,0.004846
imc_1_1,max_delays_ns,10.6782
imc_1_1,period_ns,0.678168
imc_1_1,power_mw,160.978
imc_1_1,setup_slack_ns,0.030681
imc_1_1,synth_cells,75424
imc_1_1,timed_endpoints,50904
imc_1_1,wire_length_um,514930
imc_1_1_1,bench_output_interval_cycles,12
imc_1_1_1,bench_training_interval_frames,8
imc_1_1_1,cell_area_um2,12137.4
imc_1_1_1,core_area_um2,26247.8
imc_1_1_1,die_area_um2,27695.1
imc_1_1_1,excepted_endpoints,168
imc_1_1_1,exceptions,12
imc_1_1_1,hold_slack_ns,0.004846
imc_1_1_1,max_delays_ns,10.6782
imc_1_1_1,period_ns,0.678168
imc_1_1_1,power_mw,160.978
imc_1_1_1,setup_slack_ns,0.030681
imc_1_1_1,synth_cells,75424
imc_1_1_1,timed_endpoints,50904
imc_1_1_1,wire_length_um,514930
imc_1_1_2,bench_output_interval_cycles,12
imc_1_1_2,bench_training_interval_frames,8
imc_1_1_2,cell_area_um2,12094.4
imc_1_1_2,core_area_um2,26247.8
imc_1_1_2,die_area_um2,27695.1
imc_1_1_2,excepted_endpoints,172
imc_1_1_2,exceptions,12
imc_1_1_2,hold_slack_ns,0.00589
imc_1_1_2,max_delays_ns,10.6782
imc_1_1_2,period_ns,0.678168
imc_1_1_2,power_mw,159.874
imc_1_1_2,setup_slack_ns,0.000711
imc_1_1_2,synth_cells,75941
imc_1_1_2,timed_endpoints,50932
imc_1_1_2,wire_length_um,523159
imc_h16,bench_output_interval_cycles,12
imc_h16,bench_training_interval_frames,8
imc_h16,cell_area_um2,15683.7
imc_h16,core_area_um2,33054.3
imc_h16,die_area_um2,34676.1
imc_h16,excepted_endpoints,168
imc_h16,exceptions,12
imc_h16,hold_slack_ns,0.006167
imc_h16,max_delays_ns,10.6782
imc_h16,period_ns,0.678168
imc_h16,power_mw,199.145
imc_h16,setup_slack_ns,0.010536
imc_h16,synth_cells,98087
imc_h16,timed_endpoints,62088
imc_h16,wire_length_um,703577
imc_h16_1_3,bench_output_interval_cycles,12
imc_h16_1_3,bench_training_interval_frames,8
imc_h16_1_3,cell_area_um2,15555
imc_h16_1_3,core_area_um2,33054.3
imc_h16_1_3,die_area_um2,34676.1
imc_h16_1_3,excepted_endpoints,168
imc_h16_1_3,exceptions,12
imc_h16_1_3,hold_slack_ns,0.000606
imc_h16_1_3,max_delays_ns,10.6782
imc_h16_1_3,period_ns,0.678168
imc_h16_1_3,power_mw,157.011
imc_h16_1_3,setup_slack_ns,0.006124
imc_h16_1_3,synth_cells,97037
imc_h16_1_3,timed_endpoints,62346
imc_h16_1_3,wire_length_um,714230
imc_h16_1_3_1,bench_output_interval_cycles,12
imc_h16_1_3_1,bench_training_interval_frames,8
imc_h16_1_3_1,cell_area_um2,15657.7
imc_h16_1_3_1,core_area_um2,33054.3
imc_h16_1_3_1,die_area_um2,34676.1
imc_h16_1_3_1,excepted_endpoints,172
imc_h16_1_3_1,exceptions,12
imc_h16_1_3_1,hold_slack_ns,0.00274
imc_h16_1_3_1,max_delays_ns,10.6782
imc_h16_1_3_1,period_ns,0.678168
imc_h16_1_3_1,power_mw,157.156
imc_h16_1_3_1,setup_slack_ns,0.007655
imc_h16_1_3_1,synth_cells,97095
imc_h16_1_3_1,timed_endpoints,62374
imc_h16_1_3_1,wire_length_um,714042
