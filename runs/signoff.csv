name,figure,value
volume_assembler,bench_slice_cycles,262140
volume_assembler,cell_area_um2,869999
volume_assembler,core_area_um2,7.4938e+06
volume_assembler,die_area_um2,7.61598e+06
volume_assembler,excepted_endpoints,3060
volume_assembler,exceptions,18
volume_assembler,hold_slack_ns,0.014075
volume_assembler,max_delays_ns,75
volume_assembler,period_ns,10
volume_assembler,power_mw,99.5358
volume_assembler,setup_slack_ns,0.247653
volume_assembler,synth_cells,37298
volume_assembler,timed_endpoints,29953
volume_assembler,wire_length_um,4.19656e+06
