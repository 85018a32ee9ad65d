run,commit,stage,wns_core_ns,tns_core_ns,wns_fabric_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,notes
synth_lanes16,b18dc13,synthesis,,,,,,,,,49268 logic cells at LANES=16; lanes set to 6
place_lanes6,095e687,placement,-0.460,-2.86,4.177,-0.53,,,670355,52.69,bank-select mux synthesized in four levels; hold before repair at fast
