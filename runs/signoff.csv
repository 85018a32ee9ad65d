name,figure,value
volume_assembler,bench_slice_cycles,262140
volume_assembler,cell_area_um2,829565
volume_assembler,core_area_um2,7.4938e+06
volume_assembler,die_area_um2,7.61598e+06
volume_assembler,excepted_endpoints,3054
volume_assembler,exceptions,18
volume_assembler,hold_slack_ns,-0.407093
volume_assembler,max_delays_ns,75
volume_assembler,period_ns,10
volume_assembler,power_mw,97.455
volume_assembler,setup_slack_ns,0.442382
volume_assembler,synth_cells,37088
volume_assembler,timed_endpoints,28922
volume_assembler,wire_length_um,3.93825e+06
