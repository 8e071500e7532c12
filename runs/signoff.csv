name,figure,value
wcc_slice,bench_granules_per_kcycle,969.7
wcc_slice,bench_mbist_cycles,2570
wcc_slice,cell_area_um2,7760.07
wcc_slice,core_area_um2,33483.1
wcc_slice,die_area_um2,33965.6
wcc_slice,excepted_endpoints,0
wcc_slice,exceptions,12
wcc_slice,hold_slack_ns,0.002686
wcc_slice,period_ns,1
wcc_slice,power_mw,62.9772
wcc_slice,setup_slack_ns,0.003097
wcc_slice,synth_cells,36388
wcc_slice,timed_endpoints,80328
wcc_slice,wire_length_um,751041
wcc_top,bench_granules_per_kcycle,969.7
wcc_top,bench_mbist_cycles,2570
wcc_top,cell_area_um2,7524.56
wcc_top,core_area_um2,320656
wcc_top,die_area_um2,321955
wcc_top,excepted_endpoints,0
wcc_top,exceptions,12
wcc_top,hold_slack_ns,0.001869
wcc_top,period_ns,1
wcc_top,power_mw,403.153
wcc_top,setup_slack_ns,0.007574
wcc_top,synth_cells,26128
wcc_top,timed_endpoints,71327
wcc_top,wire_length_um,997308
