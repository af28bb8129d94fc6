name,figure,value
geometry_engine,bench_cycles,21124
geometry_engine,bench_mvertices_per_s,53.4
geometry_engine,cell_area_um2,10264.2
geometry_engine,core_area_um2,27191.1
geometry_engine,die_area_um2,28665.4
geometry_engine,excepted_endpoints,8
geometry_engine,exceptions,12
geometry_engine,hold_slack_ns,0.007932
geometry_engine,max_delays_ns,13.75
geometry_engine,period_ns,1.25
geometry_engine,power_mw,93.4664
geometry_engine,setup_slack_ns,0.089537
geometry_engine,synth_cells,54375
geometry_engine,timed_endpoints,60090
geometry_engine,wire_length_um,459456
geometry_engine_lanes3,bench_cycles,15125
geometry_engine_lanes3,bench_mvertices_per_s,80
geometry_engine_lanes3,cell_area_um2,11745.1
geometry_engine_lanes3,core_area_um2,29841.2
geometry_engine_lanes3,die_area_um2,31384.6
geometry_engine_lanes3,excepted_endpoints,8
geometry_engine_lanes3,exceptions,12
geometry_engine_lanes3,hold_slack_ns,0.007272
geometry_engine_lanes3,max_delays_ns,13.75
geometry_engine_lanes3,period_ns,1.25
geometry_engine_lanes3,power_mw,100.605
geometry_engine_lanes3,setup_slack_ns,0.069258
geometry_engine_lanes3,synth_cells,62572
geometry_engine_lanes3,timed_endpoints,68916
geometry_engine_lanes3,wire_length_um,498438
geometry_engine_lanes3_revision_id,bench_cycles,15125
geometry_engine_lanes3_revision_id,bench_mvertices_per_s,80
geometry_engine_lanes3_revision_id,cell_area_um2,11833.6
geometry_engine_lanes3_revision_id,core_area_um2,29841.2
geometry_engine_lanes3_revision_id,die_area_um2,31384.6
geometry_engine_lanes3_revision_id,excepted_endpoints,8
geometry_engine_lanes3_revision_id,exceptions,12
geometry_engine_lanes3_revision_id,hold_slack_ns,0.007327
geometry_engine_lanes3_revision_id,max_delays_ns,13.75
geometry_engine_lanes3_revision_id,period_ns,1.25
geometry_engine_lanes3_revision_id,power_mw,100.679
geometry_engine_lanes3_revision_id,setup_slack_ns,0.077347
geometry_engine_lanes3_revision_id,synth_cells,62810
geometry_engine_lanes3_revision_id,timed_endpoints,68908
geometry_engine_lanes3_revision_id,wire_length_um,533655
geometry_engine_revision_id,bench_cycles,21124
geometry_engine_revision_id,bench_mvertices_per_s,53.4
geometry_engine_revision_id,cell_area_um2,10291.8
geometry_engine_revision_id,core_area_um2,27191.1
geometry_engine_revision_id,die_area_um2,28665.4
geometry_engine_revision_id,excepted_endpoints,8
geometry_engine_revision_id,exceptions,12
geometry_engine_revision_id,hold_slack_ns,0.007614
geometry_engine_revision_id,max_delays_ns,13.75
geometry_engine_revision_id,period_ns,1.25
geometry_engine_revision_id,power_mw,93.6107
geometry_engine_revision_id,setup_slack_ns,0.05296
geometry_engine_revision_id,synth_cells,54368
geometry_engine_revision_id,timed_endpoints,60082
geometry_engine_revision_id,wire_length_um,464867
