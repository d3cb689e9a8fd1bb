name,figure,value
corr_slice,bench_period_cycles,8342
corr_slice,cell_area_um2,6241.04
corr_slice,core_area_um2,17748.4
corr_slice,die_area_um2,18363.6
corr_slice,excepted_endpoints,0
corr_slice,exceptions,1
corr_slice,hold_slack_ns,0.00246
corr_slice,period_ns,0.909
corr_slice,power_mw,50.1024
corr_slice,setup_slack_ns,0.001434
corr_slice,synth_cells,43763
corr_slice,timed_endpoints,19998
corr_slice,wire_length_um,223269
corr_slice_eco,bench_period_cycles,8342
corr_slice_eco,cell_area_um2,6241.11
corr_slice_eco,core_area_um2,17748.4
corr_slice_eco,die_area_um2,18363.6
corr_slice_eco,excepted_endpoints,0
corr_slice_eco,exceptions,1
corr_slice_eco,hold_slack_ns,0.003256
corr_slice_eco,period_ns,0.909
corr_slice_eco,power_mw,50.3116
corr_slice_eco,setup_slack_ns,0.005167
corr_slice_eco,synth_cells,43763
corr_slice_eco,timed_endpoints,19998
corr_slice_eco,wire_length_um,223276
efate_corr,bench_period_cycles,8342
efate_corr,cell_area_um2,4995.31
efate_corr,core_area_um2,182046
efate_corr,die_area_um2,183901
efate_corr,excepted_endpoints,5787
efate_corr,exceptions,9
efate_corr,hold_slack_ns,0.005912
efate_corr,max_delays_ns,6.909
efate_corr,period_ns,0.909
efate_corr,power_mw,409.816
efate_corr,setup_slack_ns,0.0123
efate_corr,synth_cells,31215
efate_corr,timed_endpoints,32025
efate_corr,wire_length_um,591821
efate_corr_eco,bench_period_cycles,8342
efate_corr_eco,cell_area_um2,4995.34
efate_corr_eco,core_area_um2,182046
efate_corr_eco,die_area_um2,183901
efate_corr_eco,excepted_endpoints,5787
efate_corr_eco,exceptions,9
efate_corr_eco,hold_slack_ns,0.003328
efate_corr_eco,max_delays_ns,6.909
efate_corr_eco,period_ns,0.909
efate_corr_eco,power_mw,411.593
efate_corr_eco,setup_slack_ns,0.006571
efate_corr_eco,synth_cells,31215
efate_corr_eco,timed_endpoints,32025
efate_corr_eco,wire_length_um,591808
efate_corr_irq,bench_period_cycles,8342
efate_corr_irq,cell_area_um2,5004.03
efate_corr_irq,core_area_um2,182046
efate_corr_irq,die_area_um2,183901
efate_corr_irq,excepted_endpoints,5796
efate_corr_irq,exceptions,9
efate_corr_irq,hold_slack_ns,0.003533
efate_corr_irq,max_delays_ns,6.909
efate_corr_irq,period_ns,0.909
efate_corr_irq,power_mw,411.591
efate_corr_irq,setup_slack_ns,0.006542
efate_corr_irq,synth_cells,29417
efate_corr_irq,timed_endpoints,32072
efate_corr_irq,wire_length_um,592450
