name,figure,value
dfe_engine,bench_latency_cycles,17
dfe_engine,bench_ui_per_cycle,15.876
dfe_engine,cell_area_um2,9935.18
dfe_engine,core_area_um2,21966
dfe_engine,die_area_um2,23284.2
dfe_engine,excepted_endpoints,2729
dfe_engine,exceptions,57
dfe_engine,hold_slack_ns,0.015339
dfe_engine,max_delays_ns,12.0667
dfe_engine,period_ns,1
dfe_engine,power_mw,53.4681
dfe_engine,setup_slack_ns,0.028435
dfe_engine,synth_cells,57188
dfe_engine,timed_endpoints,46964
dfe_engine,wire_length_um,357737
dfe_engine_ir_eco,bench_latency_cycles,17
dfe_engine_ir_eco,bench_ui_per_cycle,15.876
dfe_engine_ir_eco,cell_area_um2,9935.18
dfe_engine_ir_eco,core_area_um2,21966
dfe_engine_ir_eco,die_area_um2,23284.2
dfe_engine_ir_eco,excepted_endpoints,2729
dfe_engine_ir_eco,exceptions,57
dfe_engine_ir_eco,hold_slack_ns,0.01623
dfe_engine_ir_eco,max_delays_ns,12.0667
dfe_engine_ir_eco,period_ns,1
dfe_engine_ir_eco,power_mw,53.3432
dfe_engine_ir_eco,setup_slack_ns,0.028776
dfe_engine_ir_eco,synth_cells,57346
dfe_engine_ir_eco,timed_endpoints,46964
dfe_engine_ir_eco,wire_length_um,356124
dfe_engine_metal_eco,bench_latency_cycles,17
dfe_engine_metal_eco,bench_ui_per_cycle,15.876
dfe_engine_metal_eco,cell_area_um2,9935.18
dfe_engine_metal_eco,core_area_um2,21966
dfe_engine_metal_eco,die_area_um2,23284.2
dfe_engine_metal_eco,excepted_endpoints,2729
dfe_engine_metal_eco,exceptions,57
dfe_engine_metal_eco,hold_slack_ns,0.01623
dfe_engine_metal_eco,max_delays_ns,12.0667
dfe_engine_metal_eco,period_ns,1
dfe_engine_metal_eco,power_mw,53.3446
dfe_engine_metal_eco,setup_slack_ns,0.028776
dfe_engine_metal_eco,synth_cells,57577
dfe_engine_metal_eco,timed_endpoints,46964
dfe_engine_metal_eco,wire_length_um,356740
