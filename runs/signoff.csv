name,figure,value
tile_router,bench_first_flit_cycles,13
tile_router,bench_prim_interval_cycles,3
tile_router,cell_area_um2,4340.71
tile_router,cell_power_mw,4.91431
tile_router,core_area_um2,11715.4
tile_router,die_area_um2,12697.3
tile_router,die_aspect,1.59939
tile_router,excepted_endpoints,0
tile_router,exceptions,2
tile_router,hold_slack_ns,0.005405
tile_router,period_ns,1
tile_router,power_mw,73.1363
tile_router,setup_slack_ns,0.026215
tile_router,synth_cells,24100
tile_router,timed_endpoints,21880
tile_router,wire_length_um,177628
tile_router-fence,bench_first_flit_cycles,13
tile_router-fence,bench_prim_interval_cycles,3
tile_router-fence,cell_area_um2,4340.71
tile_router-fence,cell_power_mw,4.91752
tile_router-fence,core_area_um2,11715.4
tile_router-fence,die_area_um2,12697.3
tile_router-fence,die_aspect,1.59939
tile_router-fence,excepted_endpoints,0
tile_router-fence,exceptions,2
tile_router-fence,hold_slack_ns,0.005425
tile_router-fence,period_ns,1
tile_router-fence,power_mw,73.1398
tile_router-fence,setup_slack_ns,0.026206
tile_router-fence,synth_cells,24288
tile_router-fence,timed_endpoints,21880
tile_router-fence,wire_length_um,178402
tile_router_1000,bench_first_flit_cycles,13
tile_router_1000,bench_prim_interval_cycles,3
tile_router_1000,cell_area_um2,4317.87
tile_router_1000,cell_power_mw,4.84455
tile_router_1000,core_area_um2,11715.4
tile_router_1000,die_area_um2,12697.3
tile_router_1000,die_aspect,1.59939
tile_router_1000,excepted_endpoints,0
tile_router_1000,exceptions,2
tile_router_1000,hold_slack_ns,0.005752
tile_router_1000,period_ns,1
tile_router_1000,power_mw,73.0622
tile_router_1000,setup_slack_ns,0.023405
tile_router_1000,synth_cells,24231
tile_router_1000,timed_endpoints,21880
tile_router_1000,wire_length_um,180308
tile_router_1100,bench_first_flit_cycles,13
tile_router_1100,bench_prim_interval_cycles,3
tile_router_1100,cell_area_um2,4295.08
tile_router_1100,cell_power_mw,5.39584
tile_router_1100,core_area_um2,11715.4
tile_router_1100,die_area_um2,12697.3
tile_router_1100,die_aspect,1.59939
tile_router_1100,excepted_endpoints,0
tile_router_1100,exceptions,2
tile_router_1100,hold_slack_ns,0.006107
tile_router_1100,period_ns,0.909
tile_router_1100,power_mw,80.293
tile_router_1100,setup_slack_ns,0.014099
tile_router_1100,synth_cells,23940
tile_router_1100,timed_endpoints,21880
tile_router_1100,wire_length_um,181902
tile_router_deep,bench_first_flit_cycles,13
tile_router_deep,bench_prim_interval_cycles,3
tile_router_deep,bench_stalled_die_records,255
tile_router_deep,cell_area_um2,4642.11
tile_router_deep,cell_power_mw,5.43318
tile_router_deep,core_area_um2,16097
tile_router_deep,die_area_um2,17244.1
tile_router_deep,die_aspect,1.59584
tile_router_deep,excepted_endpoints,0
tile_router_deep,exceptions,2
tile_router_deep,hold_slack_ns,0.005245
tile_router_deep,period_ns,1
tile_router_deep,power_mw,76.4167
tile_router_deep,setup_slack_ns,0.02638
tile_router_deep,synth_cells,24808
tile_router_deep,timed_endpoints,23160
tile_router_deep,wire_length_um,237529
