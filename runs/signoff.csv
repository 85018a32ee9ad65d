name,figure,value
volume_assembler,bench_slice_cycles,262140
volume_assembler,cell_area_um2,841372
volume_assembler,core_area_um2,7.4938e+06
volume_assembler,die_area_um2,7.61598e+06
volume_assembler,excepted_endpoints,3048
volume_assembler,exceptions,18
volume_assembler,hold_slack_ns,0.048254
volume_assembler,max_delays_ns,75
volume_assembler,period_ns,10
volume_assembler,power_mw,94.5382
volume_assembler,setup_slack_ns,0.496019
volume_assembler,synth_cells,37298
volume_assembler,timed_endpoints,32459
volume_assembler,wire_length_um,4.1593e+06
volume_assembler_eco,bench_slice_cycles,262140
volume_assembler_eco,cell_area_um2,844268
volume_assembler_eco,core_area_um2,7.4938e+06
volume_assembler_eco,die_area_um2,7.61598e+06
volume_assembler_eco,excepted_endpoints,3102
volume_assembler_eco,exceptions,18
volume_assembler_eco,hold_slack_ns,0.048266
volume_assembler_eco,max_delays_ns,75
volume_assembler_eco,period_ns,10
volume_assembler_eco,power_mw,94.2391
volume_assembler_eco,setup_slack_ns,0.495785
volume_assembler_eco,synth_cells,37462
volume_assembler_eco,timed_endpoints,32611
volume_assembler_eco,wire_length_um,4.1837e+06
