name,figure,value
dfe_engine,bench_latency_cycles,17
dfe_engine,bench_ui_per_cycle,15.876
dfe_engine,cell_area_um2,9924.87
dfe_engine,core_area_um2,21966
dfe_engine,die_area_um2,23284.2
dfe_engine,excepted_endpoints,2729
dfe_engine,exceptions,57
dfe_engine,hold_slack_ns,0.01174
dfe_engine,max_delays_ns,12.0667
dfe_engine,period_ns,1
dfe_engine,power_mw,53.5258
dfe_engine,setup_slack_ns,0.034706
dfe_engine,synth_cells,57630
dfe_engine,timed_endpoints,46964
dfe_engine,wire_length_um,358288
dfe_engine_ir_eco,bench_latency_cycles,17
dfe_engine_ir_eco,bench_ui_per_cycle,15.876
dfe_engine_ir_eco,cell_area_um2,9924.87
dfe_engine_ir_eco,core_area_um2,21966
dfe_engine_ir_eco,die_area_um2,23284.2
dfe_engine_ir_eco,excepted_endpoints,2729
dfe_engine_ir_eco,exceptions,57
dfe_engine_ir_eco,hold_slack_ns,0.010116
dfe_engine_ir_eco,max_delays_ns,12.0667
dfe_engine_ir_eco,period_ns,1
dfe_engine_ir_eco,power_mw,53.547
dfe_engine_ir_eco,setup_slack_ns,0.034731
dfe_engine_ir_eco,synth_cells,57630
dfe_engine_ir_eco,timed_endpoints,46964
dfe_engine_ir_eco,wire_length_um,358430
