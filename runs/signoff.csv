name,figure,value
dfe_engine,bench_latency_cycles,17
dfe_engine,bench_ui_per_cycle,15.876
dfe_engine,cell_area_um2,9882.03
dfe_engine,core_area_um2,21966
dfe_engine,die_area_um2,23284.2
dfe_engine,excepted_endpoints,2747
dfe_engine,exceptions,57
dfe_engine,hold_slack_ns,0.012251
dfe_engine,max_delays_ns,12.0667
dfe_engine,period_ns,1
dfe_engine,power_mw,54.4128
dfe_engine,setup_slack_ns,0.026386
dfe_engine,synth_cells,57268
dfe_engine,timed_endpoints,46971
dfe_engine,wire_length_um,364664
dfe_engine_ir_eco,bench_latency_cycles,17
dfe_engine_ir_eco,bench_ui_per_cycle,15.876
dfe_engine_ir_eco,cell_area_um2,9882.03
dfe_engine_ir_eco,core_area_um2,21966
dfe_engine_ir_eco,die_area_um2,23284.2
dfe_engine_ir_eco,excepted_endpoints,2747
dfe_engine_ir_eco,exceptions,57
dfe_engine_ir_eco,hold_slack_ns,0.012339
dfe_engine_ir_eco,max_delays_ns,12.0667
dfe_engine_ir_eco,period_ns,1
dfe_engine_ir_eco,power_mw,54.4375
dfe_engine_ir_eco,setup_slack_ns,0.026207
dfe_engine_ir_eco,synth_cells,57268
dfe_engine_ir_eco,timed_endpoints,46971
dfe_engine_ir_eco,wire_length_um,364833
