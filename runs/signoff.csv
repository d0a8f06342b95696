name,figure,value
bier_replicator,bench_cycles_per_header,1.5
bier_replicator,bench_window_end_ns,3389.1
bier_replicator,bench_window_start_ns,1394.9
bier_replicator,cell_area_um2,2024.75
bier_replicator,core_area_um2,168672
bier_replicator,die_area_um2,170555
bier_replicator,excepted_endpoints,4
bier_replicator,exceptions,6
bier_replicator,hold_slack_ns,0.00861
bier_replicator,max_delays_ns,5.65
bier_replicator,period_ns,1.3
bier_replicator,power_mw,225.049
bier_replicator,setup_slack_ns,0.12119
bier_replicator,synth_cells,3422
bier_replicator,timed_endpoints,14756
bier_replicator,wire_length_um,550656
bier_replicator_1150,bench_cycles_per_header,1.5
bier_replicator_1150,bench_window_end_ns,3389.1
bier_replicator_1150,bench_window_start_ns,1394.9
bier_replicator_1150,cell_area_um2,2016.62
bier_replicator_1150,core_area_um2,168672
bier_replicator_1150,die_area_um2,170555
bier_replicator_1150,eco_cells_changed,16
bier_replicator_1150,excepted_endpoints,4
bier_replicator_1150,exceptions,6
bier_replicator_1150,hold_slack_ns,0.010617
bier_replicator_1150,max_delays_ns,5.575
bier_replicator_1150,period_ns,1.15
bier_replicator_1150,power_mw,243.591
bier_replicator_1150,setup_slack_ns,0.00669
bier_replicator_1150,synth_cells,3422
bier_replicator_1150,timed_endpoints,14756
bier_replicator_1150,wire_length_um,551876
bier_replicator_eco,bench_cycles_per_header,1.5
bier_replicator_eco,bench_window_end_ns,3389.1
bier_replicator_eco,bench_window_start_ns,1394.9
bier_replicator_eco,cell_area_um2,2024.75
bier_replicator_eco,core_area_um2,168672
bier_replicator_eco,die_area_um2,170555
bier_replicator_eco,excepted_endpoints,4
bier_replicator_eco,exceptions,6
bier_replicator_eco,hold_slack_ns,0.00861
bier_replicator_eco,max_delays_ns,5.625
bier_replicator_eco,period_ns,1.25
bier_replicator_eco,power_mw,230.793
bier_replicator_eco,setup_slack_ns,0.07269
bier_replicator_eco,synth_cells,3422
bier_replicator_eco,timed_endpoints,14756
bier_replicator_eco,wire_length_um,550656
fwd_engine,bench_cycles_per_header,1.5
fwd_engine,bench_window_end_ns,3389.1
fwd_engine,bench_window_start_ns,1394.9
fwd_engine,cell_area_um2,6042.32
fwd_engine,core_area_um2,24977.3
fwd_engine,die_area_um2,25777.4
fwd_engine,excepted_endpoints,0
fwd_engine,exceptions,2
fwd_engine,hold_slack_ns,0.011766
fwd_engine,period_ns,1.3
fwd_engine,power_mw,53.9718
fwd_engine,setup_slack_ns,0.151757
fwd_engine,synth_cells,28184
fwd_engine,timed_endpoints,40036
fwd_engine,wire_length_um,585889
fwd_engine_1150,bench_cycles_per_header,1.5
fwd_engine_1150,bench_window_end_ns,3389.1
fwd_engine_1150,bench_window_start_ns,1394.9
fwd_engine_1150,cell_area_um2,6013.99
fwd_engine_1150,core_area_um2,24977.3
fwd_engine_1150,die_area_um2,25777.4
fwd_engine_1150,excepted_endpoints,0
fwd_engine_1150,exceptions,2
fwd_engine_1150,hold_slack_ns,0.013772
fwd_engine_1150,period_ns,1.15
fwd_engine_1150,power_mw,58.3012
fwd_engine_1150,setup_slack_ns,0.017686
fwd_engine_1150,synth_cells,28093
fwd_engine_1150,timed_endpoints,40000
fwd_engine_1150,wire_length_um,580370
fwd_engine_eco,bench_cycles_per_header,1.5
fwd_engine_eco,bench_window_end_ns,3389.1
fwd_engine_eco,bench_window_start_ns,1394.9
fwd_engine_eco,cell_area_um2,6042.32
fwd_engine_eco,core_area_um2,24977.3
fwd_engine_eco,die_area_um2,25777.4
fwd_engine_eco,excepted_endpoints,0
fwd_engine_eco,exceptions,2
fwd_engine_eco,hold_slack_ns,0.011766
fwd_engine_eco,period_ns,1.25
fwd_engine_eco,power_mw,55.3165
fwd_engine_eco,setup_slack_ns,0.103257
fwd_engine_eco,synth_cells,28184
fwd_engine_eco,timed_endpoints,40036
fwd_engine_eco,wire_length_um,585889
replica_arbiter,bench_cycles_per_header,1.5
replica_arbiter,bench_window_end_ns,3389.1
replica_arbiter,bench_window_start_ns,1394.9
replica_arbiter,cell_area_um2,7040.08
replica_arbiter,core_area_um2,12108
replica_arbiter,die_area_um2,12590.8
replica_arbiter,excepted_endpoints,0
replica_arbiter,exceptions,2
replica_arbiter,hold_slack_ns,0.005868
replica_arbiter,period_ns,1.3
replica_arbiter,power_mw,7.29243
replica_arbiter,setup_slack_ns,0.318001
replica_arbiter,synth_cells,26762
replica_arbiter,timed_endpoints,54016
replica_arbiter,wire_length_um,492458
replica_arbiter_1150,bench_cycles_per_header,1.5
replica_arbiter_1150,bench_window_end_ns,3389.1
replica_arbiter_1150,bench_window_start_ns,1394.9
replica_arbiter_1150,cell_area_um2,7040.08
replica_arbiter_1150,core_area_um2,12108
replica_arbiter_1150,die_area_um2,12590.8
replica_arbiter_1150,excepted_endpoints,0
replica_arbiter_1150,exceptions,2
replica_arbiter_1150,hold_slack_ns,0.005868
replica_arbiter_1150,period_ns,1.15
replica_arbiter_1150,power_mw,8.24199
replica_arbiter_1150,setup_slack_ns,0.172501
replica_arbiter_1150,synth_cells,26762
replica_arbiter_1150,timed_endpoints,54016
replica_arbiter_1150,wire_length_um,492458
replica_arbiter_eco,bench_cycles_per_header,1.5
replica_arbiter_eco,bench_window_end_ns,3389.1
replica_arbiter_eco,bench_window_start_ns,1394.9
replica_arbiter_eco,cell_area_um2,7040.08
replica_arbiter_eco,core_area_um2,12108
replica_arbiter_eco,die_area_um2,12590.8
replica_arbiter_eco,excepted_endpoints,0
replica_arbiter_eco,exceptions,2
replica_arbiter_eco,hold_slack_ns,0.005868
replica_arbiter_eco,period_ns,1.25
replica_arbiter_eco,power_mw,7.58363
replica_arbiter_eco,setup_slack_ns,0.269501
replica_arbiter_eco,synth_cells,26762
replica_arbiter_eco,timed_endpoints,54016
replica_arbiter_eco,wire_length_um,492458
