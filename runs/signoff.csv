name,figure,value
corr_slice,bench_period_cycles,8342
corr_slice,cell_area_um2,6261.59
corr_slice,core_area_um2,17748.4
corr_slice,die_area_um2,18363.6
corr_slice,excepted_endpoints,0
corr_slice,exceptions,1
corr_slice,hold_slack_ns,0.00076
corr_slice,period_ns,0.909
corr_slice,power_mw,85.679
corr_slice,setup_slack_ns,0.0063
corr_slice,synth_cells,43763
corr_slice,timed_endpoints,19998
corr_slice,wire_length_um,224657
