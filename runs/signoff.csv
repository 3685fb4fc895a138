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
