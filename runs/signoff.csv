name,figure,value
acc_slice,bench_drain_cycles,256
acc_slice,bench_small_tile_stall_cycles,21
acc_slice,bench_stall_cycles,0
acc_slice,cell_area_um2,5061.05
acc_slice,core_area_um2,12093.2
acc_slice,die_area_um2,12774.4
acc_slice,excepted_endpoints,0
acc_slice,exceptions,2
acc_slice,hold_slack_ns,0.002793
acc_slice,period_ns,1.176
acc_slice,power_mw,52.7934
acc_slice,setup_slack_ns,0.017734
acc_slice,synth_cells,27370
acc_slice,timed_endpoints,29710
acc_slice,wire_length_um,154293
acc_slice_950,bench_drain_cycles,256
acc_slice_950,bench_small_tile_stall_cycles,21
acc_slice_950,bench_stall_cycles,0
acc_slice_950,cell_area_um2,5146.7
acc_slice_950,core_area_um2,12093.2
acc_slice_950,die_area_um2,12774.4
acc_slice_950,excepted_endpoints,0
acc_slice_950,exceptions,2
acc_slice_950,hold_slack_ns,0.006932
acc_slice_950,period_ns,1.052
acc_slice_950,power_mw,58.9774
acc_slice_950,setup_slack_ns,0.015274
acc_slice_950,synth_cells,27825
acc_slice_950,timed_endpoints,29778
acc_slice_950,wire_length_um,159696
acc_slice_950_eco,bench_drain_cycles,256
acc_slice_950_eco,bench_small_tile_stall_cycles,21
acc_slice_950_eco,bench_stall_cycles,0
acc_slice_950_eco,cell_area_um2,5146.7
acc_slice_950_eco,core_area_um2,12093.2
acc_slice_950_eco,die_area_um2,12774.4
acc_slice_950_eco,excepted_endpoints,0
acc_slice_950_eco,exceptions,2
acc_slice_950_eco,hold_slack_ns,0.008898
acc_slice_950_eco,period_ns,1.052
acc_slice_950_eco,power_mw,58.2311
acc_slice_950_eco,setup_slack_ns,0.010987
acc_slice_950_eco,synth_cells,27825
acc_slice_950_eco,timed_endpoints,29778
acc_slice_950_eco,wire_length_um,159696
acc_slice_compact,bench_drain_cycles,256
acc_slice_compact,bench_small_tile_stall_cycles,21
acc_slice_compact,bench_stall_cycles,0
acc_slice_compact,cell_area_um2,5106.05
acc_slice_compact,core_area_um2,9780.41
acc_slice_compact,die_area_um2,10393.9
acc_slice_compact,excepted_endpoints,0
acc_slice_compact,exceptions,2
acc_slice_compact,hold_slack_ns,0.007015
acc_slice_compact,period_ns,1.176
acc_slice_compact,power_mw,52.8201
acc_slice_compact,setup_slack_ns,0.022448
acc_slice_compact,synth_cells,27513
acc_slice_compact,timed_endpoints,29778
acc_slice_compact,wire_length_um,154955
acc_slice_compact_eco,bench_drain_cycles,256
acc_slice_compact_eco,bench_small_tile_stall_cycles,21
acc_slice_compact_eco,bench_stall_cycles,0
acc_slice_compact_eco,cell_area_um2,5106.05
acc_slice_compact_eco,core_area_um2,9780.41
acc_slice_compact_eco,die_area_um2,10393.9
acc_slice_compact_eco,excepted_endpoints,0
acc_slice_compact_eco,exceptions,2
acc_slice_compact_eco,hold_slack_ns,0.010807
acc_slice_compact_eco,period_ns,1.176
acc_slice_compact_eco,power_mw,52.1677
acc_slice_compact_eco,setup_slack_ns,0.013137
acc_slice_compact_eco,synth_cells,27513
acc_slice_compact_eco,timed_endpoints,29778
acc_slice_compact_eco,wire_length_um,154955
acc_slice_compact_lp,bench_drain_cycles,256
acc_slice_compact_lp,bench_small_tile_stall_cycles,0
acc_slice_compact_lp,bench_stall_cycles,0
acc_slice_compact_lp,cell_area_um2,5254.88
acc_slice_compact_lp,core_area_um2,9780.41
acc_slice_compact_lp,die_area_um2,10393.9
acc_slice_compact_lp,excepted_endpoints,0
acc_slice_compact_lp,exceptions,2
acc_slice_compact_lp,hold_slack_ns,0.005642
acc_slice_compact_lp,period_ns,1.176
acc_slice_compact_lp,power_mw,31.8603
acc_slice_compact_lp,setup_slack_ns,0.030714
acc_slice_compact_lp,synth_cells,27673
acc_slice_compact_lp,timed_endpoints,29978
acc_slice_compact_lp,wire_length_um,162526
acc_slice_compact_lp_eco,bench_drain_cycles,256
acc_slice_compact_lp_eco,bench_small_tile_stall_cycles,0
acc_slice_compact_lp_eco,bench_stall_cycles,0
acc_slice_compact_lp_eco,cell_area_um2,5254.88
acc_slice_compact_lp_eco,core_area_um2,9780.41
acc_slice_compact_lp_eco,die_area_um2,10393.9
acc_slice_compact_lp_eco,excepted_endpoints,0
acc_slice_compact_lp_eco,exceptions,2
acc_slice_compact_lp_eco,hold_slack_ns,0.00555
acc_slice_compact_lp_eco,period_ns,1.176
acc_slice_compact_lp_eco,power_mw,31.1366
acc_slice_compact_lp_eco,setup_slack_ns,0.0129
acc_slice_compact_lp_eco,synth_cells,27673
acc_slice_compact_lp_eco,timed_endpoints,29978
acc_slice_compact_lp_eco,wire_length_um,162526
acc_slice_compact_lp_ir,bench_drain_cycles,256
acc_slice_compact_lp_ir,bench_small_tile_stall_cycles,0
acc_slice_compact_lp_ir,bench_stall_cycles,0
acc_slice_compact_lp_ir,cell_area_um2,5254.88
acc_slice_compact_lp_ir,core_area_um2,9780.41
acc_slice_compact_lp_ir,die_area_um2,10393.9
acc_slice_compact_lp_ir,excepted_endpoints,0
acc_slice_compact_lp_ir,exceptions,2
acc_slice_compact_lp_ir,hold_slack_ns,0.00555
acc_slice_compact_lp_ir,period_ns,1.176
acc_slice_compact_lp_ir,power_mw,38.3366
acc_slice_compact_lp_ir,setup_slack_ns,0.0129
acc_slice_compact_lp_ir,synth_cells,27673
acc_slice_compact_lp_ir,timed_endpoints,29978
acc_slice_compact_lp_ir,wire_length_um,162526
acc_slice_compact_metal,bench_drain_cycles,256
acc_slice_compact_metal,bench_small_tile_stall_cycles,21
acc_slice_compact_metal,bench_stall_cycles,0
acc_slice_compact_metal,cell_area_um2,5167.84
acc_slice_compact_metal,core_area_um2,9780.41
acc_slice_compact_metal,die_area_um2,10393.9
acc_slice_compact_metal,excepted_endpoints,0
acc_slice_compact_metal,exceptions,2
acc_slice_compact_metal,hold_slack_ns,0.008819
acc_slice_compact_metal,period_ns,1.176
acc_slice_compact_metal,power_mw,52.1559
acc_slice_compact_metal,setup_slack_ns,0.013071
acc_slice_compact_metal,synth_cells,27584
acc_slice_compact_metal,timed_endpoints,29838
acc_slice_compact_metal,wire_length_um,158871
acc_slice_compact_spare,bench_drain_cycles,256
acc_slice_compact_spare,bench_small_tile_stall_cycles,21
acc_slice_compact_spare,bench_stall_cycles,0
acc_slice_compact_spare,cell_area_um2,5167.84
acc_slice_compact_spare,core_area_um2,9780.41
acc_slice_compact_spare,die_area_um2,10393.9
acc_slice_compact_spare,excepted_endpoints,0
acc_slice_compact_spare,exceptions,2
acc_slice_compact_spare,hold_slack_ns,0.003504
acc_slice_compact_spare,period_ns,1.176
acc_slice_compact_spare,power_mw,52.8252
acc_slice_compact_spare,setup_slack_ns,0.013049
acc_slice_compact_spare,synth_cells,27513
acc_slice_compact_spare,timed_endpoints,29838
acc_slice_compact_spare,wire_length_um,158347
acc_slice_compact_spare_eco,bench_drain_cycles,256
acc_slice_compact_spare_eco,bench_small_tile_stall_cycles,21
acc_slice_compact_spare_eco,bench_stall_cycles,0
acc_slice_compact_spare_eco,cell_area_um2,5167.84
acc_slice_compact_spare_eco,core_area_um2,9780.41
acc_slice_compact_spare_eco,die_area_um2,10393.9
acc_slice_compact_spare_eco,excepted_endpoints,0
acc_slice_compact_spare_eco,exceptions,2
acc_slice_compact_spare_eco,hold_slack_ns,0.008819
acc_slice_compact_spare_eco,period_ns,1.176
acc_slice_compact_spare_eco,power_mw,52.1405
acc_slice_compact_spare_eco,setup_slack_ns,0.013071
acc_slice_compact_spare_eco,synth_cells,27513
acc_slice_compact_spare_eco,timed_endpoints,29838
acc_slice_compact_spare_eco,wire_length_um,158347
acc_slice_eco,bench_drain_cycles,256
acc_slice_eco,bench_small_tile_stall_cycles,21
acc_slice_eco,bench_stall_cycles,0
acc_slice_eco,cell_area_um2,5061.05
acc_slice_eco,core_area_um2,12093.2
acc_slice_eco,die_area_um2,12774.4
acc_slice_eco,excepted_endpoints,0
acc_slice_eco,exceptions,2
acc_slice_eco,hold_slack_ns,0.006318
acc_slice_eco,period_ns,1.176
acc_slice_eco,power_mw,52.0599
acc_slice_eco,setup_slack_ns,0.012777
acc_slice_eco,synth_cells,27370
acc_slice_eco,timed_endpoints,29710
acc_slice_eco,wire_length_um,154293
acc_slice_eco_int8,bench_drain_cycles,256
acc_slice_eco_int8,bench_small_tile_stall_cycles,21
acc_slice_eco_int8,bench_stall_cycles,0
acc_slice_eco_int8,cell_area_um2,5071.06
acc_slice_eco_int8,core_area_um2,12093.2
acc_slice_eco_int8,die_area_um2,12774.4
acc_slice_eco_int8,excepted_endpoints,0
acc_slice_eco_int8,exceptions,2
acc_slice_eco_int8,hold_slack_ns,0.006321
acc_slice_eco_int8,period_ns,1.176
acc_slice_eco_int8,power_mw,51.9912
acc_slice_eco_int8,setup_slack_ns,0.012786
acc_slice_eco_int8,synth_cells,27513
acc_slice_eco_int8,timed_endpoints,29778
acc_slice_eco_int8,wire_length_um,155092
