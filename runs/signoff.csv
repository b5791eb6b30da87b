name,figure,value
xde,bench_band_bases,504
xde,bench_cells_per_cycle,21.724
xde,bench_pe_count,24
xde,bench_seeds_per_kcycle,3.891
xde,cell_area_um2,8253.61
xde,cells_per_cycle_per_pe,0.905167
xde,core_area_um2,29400
xde,die_area_um2,30943.4
xde,excepted_endpoints,0
xde,exceptions,1
xde,hold_slack_ns,0.001043
xde,period_ns,1.25
xde,power_mw,70.0403
xde,setup_slack_ns,0.006779
xde,synth_cells,50966
xde,timed_endpoints,46497
xde,wire_length_um,441774
xde-eco,bench_band_bases,504
xde-eco,bench_cells_per_cycle,21.724
xde-eco,bench_pe_count,24
xde-eco,bench_r24_cycles,14413
xde-eco,bench_seeds_per_kcycle,3.891
xde-eco,cell_area_um2,8267.43
xde-eco,cells_per_cycle_per_pe,0.905167
xde-eco,core_area_um2,29400
xde-eco,die_area_um2,30943.4
xde-eco,eco_cells_changed,173
xde-eco,excepted_endpoints,0
xde-eco,exceptions,1
xde-eco,hold_slack_ns,0.000868
xde-eco,period_ns,1.25
xde-eco,power_mw,70.0577
xde-eco,setup_slack_ns,0.006254
xde-eco,synth_cells,50928
xde-eco,timed_endpoints,46517
xde-eco,wire_length_um,442986
