run,commit,stage,wns_core_ns,tns_core_ns,wns_fabric_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,notes
synth_lanes16,b18dc13,synthesis,,,,,,,,,49268 logic cells at LANES=16; lanes set to 6
place_lanes6,095e687,placement,-0.460,-2.86,4.177,-0.53,,,670355,52.69,bank-select mux synthesized in four levels; hold before repair at fast
place_kit_select,a63900f,placement,0.132,0.00,3.933,,,,707736,52.55,bank select met with ideal clocks; capture flops of five macros 430 um to 1.67 mm from A_CLK
place_bank_select,a041d91,placement,0.555,0.00,3.933,,,,708681,52.56,merge gates and capture flops moved beside A_CLK; placer buffers behind the pair gates removed
cts,a041d91,clock tree,0.667,0.00,4.048,-0.017,,,787157,53.61,setup repaired with scan pins held; core_clk latency 3.12 to 3.93 ns at slow
route_first,a041d91,global route,0.462,0.00,3.808,-0.171,0,,,,hold repaired once before the incremental route; scan_in and pass-through hold missed at fast
route,a041d91,detailed route,0.227,0.00,3.810,0.039,0,0,800613,53.79,timing at global route; hold repaired twice and again after the incremental route; 0 antenna nets
signoff_first,a041d91,sign-off,-0.172,-1.36,4.282,-0.153,0,,800613,53.79,clock pin slew 392.8 ps on 23 pins; hold misses on 123 endpoints at fast; drc and lvs see runs/signoff_first.rst
cts_outliers,a041d91,global route,0.610,0.00,3.816,0.034,0,,,,trial: 13 outlying clock sinks moved to a leaf; worst clock pin slew at typ 881 to 321 ps; not detail-routed
rtl_rerun,7295401,sign-off rtl,,,,,,,,,rtl passes with fabric_rst_n declared asynchronous; stale pending row removed
drc_first,a041d91,sign-off drc,,,,,,0,,,main and extra decks: no marker; 8633 s on 6 cores
route_rework,2a95334,detailed route (extracted),-7.450,,,-1.289,0,0,,,global route needs 40 extra iterations; detoured drift-estimator nets; placement estimates read +0.225 ns; see runs/flow_rework.rst
place_fence,8a02fcb,placement,0.492,0.00,3.801,,,,717009,52.59,clean run; drift estimator fenced into channel B for global placement; 295 nets cross the middle macro row against 382
cts_fence,8a02fcb,clock tree,0.510,0.00,3.945,0.012,,,795188,53.63,clean run; 805 hold buffers on placement estimates
route_fence,8a02fcb,global route,0.310,,3.599,-0.748,0,,,,clean run; 10 extra congestion iterations (about 40 before the fence); global-route estimates; repair reads placement estimates
route_fence_extracted,8a02fcb,detailed route (extracted),0.298,,,-0.488,0,0,829565,54.09,clean run; hold -0.488 slow and -0.233 fast; 2 antenna nets left after three repair rounds
eco1_fence,8a02fcb,post-route repair (extracted),0.442,,,-0.407,,0,,,clean run; 28 clock drivers resized; 884 heavy-net fixes and 384 hold cells; hold -0.407 slow and -0.313 fast after the reroute (557 endpoints at fast)
signoff_fence,8a02fcb,sign-off,0.442,,,-0.407,0,0,829565,54.09,make signoff from a clean clone; FAIL: hold -0.407 slow / -0.313 fast (487 endpoints); clock slew 176 ps on 2 pins; port skew 0.523 ns; SRAM pin slew 1.29 ns on 10 pins; lvs and drc pass; see runs/signoff_fence.rst
eco2_trial,9b23c9f,post-route repair round 2 (trial; sign-off --only),0.401,,,-0.075,,,,,second round on the routed block of the clean run of 8a02fcb in a working build; hold misses 1/1/4 endpoints (slow/typ/fast) against 30/210/487; SRAM pin slew passes; clocks as before; see runs/eco.rst
signoff_tree,5fc4954,sign-off,0.346,,,0.037,0,0,866190,54.58,make signoff from a clean clone; FAIL: clock buffers and their nets share names so the final netlist does not compile (rtl/equiv/structure/crossings/power/ir/gatesim) and 1015 clock nets read partly unannotated; slack/clocks/electrical items pass (provisional); stale pending rows and record fail; 1617 delay cells and 1453 clock padding buffers; see runs/signoff_tree.rst
signoff_names,81fa43c,sign-off,0.248,,,0.014,0,0,869999,54.63,make signoff from a clean clone; every design check passes (parasitics equiv rtl gatesim power ir lvs drc slack clocks electrical); FAIL only on five stale pending rows and record; own targets fail (utilization 54.63% and clock skew 1.167 ns insertion 2.981 ns fabric skew 0.265 ns); 1850 delay cells; see runs/signoff_names.rst
signoff_release_1,f9213d4,sign-off,0.342,,,0.030,0,0,868120,,clean clone of main; flow of 81fa43c; FAIL: antenna (net19887 ratio 508 at a write-data register after three diodes) and SRAM output load (profile A_DOUT[2] 64.75 fF against 64); record; see runs/signoff_release.rst
signoff_release_2,882a109,sign-off,0.293,,,0.031,0,0,867860,54.60,SRAM outputs buffered and antenna buffers in the post-route stage; FAIL: SRAM input slew 0.611 ns at MACRO[7] A_DIN[16] after the second round's reroute; see runs/signoff_release.rst
signoff_release,f962692,sign-off,0.248,,,0.030,0,0,869453,54.62,SRAM input drivers heavy from 0.4 ns; base SIGNOFF PASS (--record); own targets fail (clock skew 1.113 ns insertion 2.951 ns fabric skew 0.269 ns utilization 54.62%); 1811 delay cells; see runs/signoff_release.rst
signoff_release_eco,f962692,ECO sign-off,0.248,,,0.030,0,0,872119,54.65,ring-down ECO on the base of signoff_release (233 cells added; 0 moved or resized); SIGNOFF PASS (--record); --release PASS on both revisions at 431ad84; own targets fail as on the base; see runs/eco_ring_down.rst
extra_drc_release,f962692,extra DRC decks,,,,,,0,,,kit's extra-rule decks on the base GDS of signoff_release (signoff --only drc with extra_rules = true in a scratch copy); PASS in 8422 s; see runs/signoff_release.rst
repeatable_pair,db35ec6,ECO on GDS,0.254,,,0.021,0,0,,,two clean clones at different paths side by side at seven threads; every stage output identical through 6_final and the ring-down ECO; see runs/repeatable.rst
clock_plan3,3eb00e8,global route,0.514,,,0.058,0,,782335,,planned clock tree (64 taps and gate copies); skew over registers and gates 0.531 ns; insertion 2.382 ns; clock power 8.9 mW at slow on placement estimates; see runs/clock_plan.rst
signoff_release11_1,3eb00e8,sign-off,0.504,,,0.070,0,0,818285,53.94,planned tree; FAIL: clocks (clock-pin slew 178 ps at typical on 70 to 100 um leaves) and parasitics (diode stub off its route on plane_write_even[5]); see runs/signoff_release11.rst
signoff_release11_2,45e0521,sign-off,0.426,,,0.036,0,0,840835,54.24,leaves cut at 50 um; post-route islands rerouted; FAIL: clocks (159 ps on two leaves stretched by spare swaps); ECO FAIL: clocks (171 ps); see runs/signoff_release11.rst
signoff_release11,9d0fcf0,sign-off,0.496,,,0.048,0,0,841372,54.24,closing base (leaves of 50 um; buf_2 on stretched leaves); --record then --release SIGNOFF PASS; own targets fail (skew 0.591 ns; SRAM leads; 1056 delay cells; utilization 54.24%); see runs/signoff_release11.rst
signoff_release11_eco,48f6fec,ECO sign-off,0.496,,,0.048,0,0,844268,54.28,ring-down ECO on the closing base (234 new cells; 67 base cells moved; 628 nets rerouted); --release SIGNOFF PASS; own targets fail as on the base; see runs/signoff_release11.rst
signoff_release11_clean,0edf4e9,sign-off,0.496,,,0.048,0,0,841372,54.24,clean clone; make signoff SIGNOFF_FLAGS=--release in 116 min at 7 threads; base SIGNOFF PASS (30) and ring-down SIGNOFF PASS (31); stage outputs equal to a second clean clone and to signoff_release11; own targets fail as listed; see runs/signoff_release11.rst
signoff_release11_clean_eco,0edf4e9,ECO sign-off,0.496,,,0.048,0,0,844268,54.28,ring-down ECO of 48f6fec in the same clean run; --release SIGNOFF PASS; then --record in the second clone; see runs/signoff_release11.rst
extra_drc_base,0edf4e9,extra DRC,,,,,,0,,,signoff run --only drc -j 1 with extra_rules = true on the closing base GDS (equal to the clean release run's); 10129 s; maximum rule set 0 errors
extra_drc_eco,0edf4e9,extra DRC,,,,,,0,,,the same on the ring-down GDS of the 48f6fec ECO (equal to the clean release run's); 10102 s; maximum rule set 0 errors
reset_race_release11,464b3e1,reset race,,,,,,,,,release 1.1 flow rebuilt; make reset-race at 100 ps steps fails 14 of 71 configuration and 10 of 71 status trials on the base and on the ring-down ECO; see runs/reset_race.rst
signoff_release12_start,d56f53d,clock tree,,,,,,,,,stopped: cts.tcl found no core reset mux behind the synchronizer; reset roots now found by net name (18dd6a8); see runs/signoff_release12.rst
signoff_release12,18dd6a8,sign-off,0.459,,,0.049,0,0,847029,54.32,mended RTL laid out anew; --record then --release SIGNOFF PASS; reset-race pass (2802 trials); own targets fail (skew 0.619 ns; 10 SRAM leads; 1077 delay cells; utilization 54.32%); see runs/signoff_release12.rst
signoff_release12_eco,18dd6a8,sign-off,0.456,,,0.048,0,0,851580,,ring-down ECO on signoff_release12; --release SIGNOFF FAIL: clocks (158.5 ps clock-pin slew on config_ring_down[2]) and frozen (lane registers renamed; table corrected and passes with --only frozen); see runs/signoff_release12.rst
signoff_release12_eco_leaf5,818170a,ECO place,,,,,,,,,the eco_cone.py of e7eaded alone (on 818170a) takes leaves that stay at five loads or fewer; legalization spread four transfer bits up to 133 um from their leaf driver; 256 ps clock-pin slew at typical on the flow's extraction; not judged; see runs/signoff_release12.rst
signoff_release12_eco2,e7eaded,sign-off,0.459,,,0.049,0,0,851492,54.38,ring-down ECO on signoff_release12 with leaf and row place chosen together; --record then --release SIGNOFF PASS on both revisions (make signoff-judge); clock-pin slew 142.1 ps (base pass-through leaf); eco-reset-race pass (2802 trials); own targets fail (17 misses); see runs/signoff_release12.rst
extra_drc_release12,e7eaded,extra DRC,,,,,,0,,,signoff run --only drc -j 1 with extra_rules = true on the release 1.2 base GDS: maximal rule set 0 errors in 18416 s; main decks and verdict of that run not awaited; the ring-down run was still in the maximal deck after 2 h 55 min and has no result
clean_release12,9a7f661,sign-off,0.459,,,0.049,0,0,847029,54.32,clean clone; make signoff SIGNOFF_FLAGS=--release in 202 min at 7 threads beside other work: SIGNOFF PASS on both revisions (ring-down setup 0.459 hold 0.049 851492 um2); report figures equal to signoff_release12 and signoff_release12_eco2; compare_builds PASS on 20 of 20 stage outputs; hand-off views equal the committed ones; see runs/signoff_release12.rst
extra_drc_release12_eco,9a7f661,extra DRC,,,,,,0,,,signoff run --only drc -j 4 with extra_rules = true on the release 1.2 ring-down GDS: PASS drc 3 of 3 in 7776 s; maximal rule set 0 errors in each of six parts; see runs/signoff_release12.rst
extra_drc_release12_base,9a7f661,extra DRC,,,,,,0,,,the same on the release 1.2 base GDS: PASS drc 3 of 3 in 9858 s; maximal rule set 0 errors in each of six parts; see runs/signoff_release12.rst
