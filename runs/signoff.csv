name,figure,value
volume_assembler,bench_slice_cycles,262140
volume_assembler,cell_area_um2,847029
volume_assembler,core_area_um2,7.4938e+06
volume_assembler,die_area_um2,7.61598e+06
volume_assembler,excepted_endpoints,3048
volume_assembler,exceptions,18
volume_assembler,hold_slack_ns,0.048798
volume_assembler,max_delays_ns,75
volume_assembler,period_ns,10
volume_assembler,power_mw,94.7436
volume_assembler,setup_slack_ns,0.459411
volume_assembler,synth_cells,37295
volume_assembler,timed_endpoints,32473
volume_assembler,wire_length_um,4.26483e+06
volume_assembler_eco,bench_slice_cycles,262140
volume_assembler_eco,cell_area_um2,851492
volume_assembler_eco,core_area_um2,7.4938e+06
volume_assembler_eco,die_area_um2,7.61598e+06
volume_assembler_eco,excepted_endpoints,3102
volume_assembler_eco,exceptions,18
volume_assembler_eco,hold_slack_ns,0.048986
volume_assembler_eco,max_delays_ns,75
volume_assembler_eco,period_ns,10
volume_assembler_eco,power_mw,94.5261
volume_assembler_eco,setup_slack_ns,0.458827
volume_assembler_eco,synth_cells,37885
volume_assembler_eco,timed_endpoints,32689
volume_assembler_eco,wire_length_um,4.29976e+06
