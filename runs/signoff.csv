name,figure,value
geometry_engine,bench_cycles,21124
geometry_engine,bench_mvertices_per_s,53.4
geometry_engine,cell_area_um2,10237
geometry_engine,core_area_um2,27191.1
geometry_engine,die_area_um2,28665.4
geometry_engine,excepted_endpoints,8
geometry_engine,exceptions,12
geometry_engine,hold_slack_ns,0.006917
geometry_engine,max_delays_ns,13.75
geometry_engine,period_ns,1.25
geometry_engine,power_mw,93.3592
geometry_engine,setup_slack_ns,0.064068
geometry_engine,synth_cells,54537
geometry_engine,timed_endpoints,60000
geometry_engine,wire_length_um,455453
geometry_engine-nonfinite,bench_cycles,21124
geometry_engine-nonfinite,bench_mvertices_per_s,53.4
geometry_engine-nonfinite,cell_area_um2,10261.2
geometry_engine-nonfinite,core_area_um2,27191.1
geometry_engine-nonfinite,die_area_um2,28665.4
geometry_engine-nonfinite,excepted_endpoints,8
geometry_engine-nonfinite,exceptions,12
geometry_engine-nonfinite,hold_slack_ns,0.006914
geometry_engine-nonfinite,max_delays_ns,13.75
geometry_engine-nonfinite,period_ns,1.25
geometry_engine-nonfinite,power_mw,93.3649
geometry_engine-nonfinite,setup_slack_ns,0.059086
geometry_engine-nonfinite,synth_cells,54691
geometry_engine-nonfinite,timed_endpoints,60076
geometry_engine-nonfinite,wire_length_um,459497
