name,figure,value
levelgen,bench_bist_cycles,5131
levelgen,bench_cycles,6627
levelgen,bench_inner_rate,7.835
levelgen,bench_model_cycles_pct,100.8
levelgen,bench_slots,8
levelgen,cell_area_um2,17451.3
levelgen,core_area_um2,54153.6
levelgen,die_area_um2,56337.1
levelgen,excepted_endpoints,0
levelgen,exceptions,4
levelgen,hold_slack_ns,0.006235
levelgen,inner_rate_share,0.979375
levelgen,period_ns,0.941
levelgen,power_mw,195.775
levelgen,setup_slack_ns,0.027241
levelgen,synth_cells,96179
levelgen,timed_endpoints,145436
levelgen,wire_length_um,934412
