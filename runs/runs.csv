run,commit,stage,wns_core_ns,tns_core_ns,wns_fabric_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,notes
synth_lanes16,b18dc13,synthesis,,,,,,,,,49268 logic cells at LANES=16; lanes set to 6
place_lanes6,095e687,placement,-0.460,-2.86,4.177,-0.53,,,670355,52.69,bank-select mux synthesized in four levels; hold before repair at fast
place_kit_select,a63900f,placement,0.132,0.00,3.933,,,,707736,52.55,bank select met with ideal clocks; capture flops of five macros 430 um to 1.67 mm from A_CLK
place_bank_select,a041d91,placement,0.555,0.00,3.933,,,,708681,52.56,merge gates and capture flops moved beside A_CLK; placer buffers behind the pair gates removed
cts,a041d91,clock tree,0.667,0.00,4.048,-0.017,,,787157,53.61,setup repaired with scan pins held; core_clk latency 3.12 to 3.93 ns at slow
