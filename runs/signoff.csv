name,figure,value
levelgen,bench_bist_cycles,5131
levelgen,bench_cycles,6596
levelgen,bench_inner_rate,8
levelgen,bench_model_cycles_pct,100.4
levelgen,bench_slots,8
levelgen,cell_area_um2,16148.7
levelgen,core_area_um2,49898.6
levelgen,die_area_um2,52007.4
levelgen,die_aspect,2.21127
levelgen,excepted_endpoints,0
levelgen,exceptions,3
levelgen,hold_slack_ns,0.002619
levelgen,inner_rate_share,1
levelgen,period_ns,0.833
levelgen,power_mw,202.68
levelgen,setup_slack_ns,0.060337
levelgen,synth_cells,81120
levelgen,timed_endpoints,157912
levelgen,wire_length_um,1.01077e+06
levelgen-eco,bench_bist_cycles,5131
levelgen-eco,bench_cycles,6627
levelgen-eco,bench_inner_rate,7.835
levelgen-eco,bench_model_cycles_pct,100.8
levelgen-eco,bench_slots,8
levelgen-eco,cell_area_um2,15344.3
levelgen-eco,core_area_um2,49898.6
levelgen-eco,die_area_um2,52007.4
levelgen-eco,die_aspect,2.21127
levelgen-eco,excepted_endpoints,0
levelgen-eco,exceptions,4
levelgen-eco,hold_slack_ns,0.006883
levelgen-eco,inner_rate_share,0.979375
levelgen-eco,period_ns,0.941
levelgen-eco,power_mw,176.095
levelgen-eco,setup_slack_ns,0.023741
levelgen-eco,synth_cells,73281
levelgen-eco,timed_endpoints,145691
levelgen-eco,wire_length_um,895487
