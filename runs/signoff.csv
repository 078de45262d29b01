name,figure,value
cluster,bench_fir_cycles_per_thousand_outputs,1000
cluster,bench_fir_steady_end_ns,34686
cluster,bench_fir_steady_start_ns,28383
cluster,bench_ingress_to_egress_cycles,14
cluster,bench_ring_busy_replies_of_eight,4
cluster,bench_ring_requests_checked,328
cluster,bench_shift_end_ns,20103
cluster,bench_shift_start_ns,93
cluster,cell_area_um2,1945.93
cluster,core_area_um2,56857.8
cluster,die_area_um2,56857.8
cluster,excepted_endpoints,6346
cluster,exceptions,27
cluster,hold_slack_ns,0.006886
cluster,max_delays_ns,11.176
cluster,multicycles,3
cluster,period_ns,1.176
cluster,power_mw,58.2293
cluster,setup_slack_ns,0.131488
cluster,synth_cells,9284
cluster,timed_endpoints,20325
cluster,wire_length_um,90128.2
cluster_compact,bench_fir_cycles_per_thousand_outputs,1000
cluster_compact,bench_fir_steady_end_ns,34686
cluster_compact,bench_fir_steady_start_ns,28383
cluster_compact,bench_ingress_to_egress_cycles,14
cluster_compact,bench_ring_busy_replies_of_eight,4
cluster_compact,bench_ring_requests_checked,328
cluster_compact,bench_shift_end_ns,20103
cluster_compact,bench_shift_start_ns,93
cluster_compact,cell_area_um2,2019.49
cluster_compact,core_area_um2,52024.9
cluster_compact,die_area_um2,52024.9
cluster_compact,excepted_endpoints,6386
cluster_compact,exceptions,27
cluster_compact,hold_slack_ns,0.009203
cluster_compact,max_delays_ns,11.176
cluster_compact,multicycles,3
cluster_compact,period_ns,1.176
cluster_compact,power_mw,52.5914
cluster_compact,setup_slack_ns,0.133082
cluster_compact,synth_cells,9321
cluster_compact,timed_endpoints,20325
cluster_compact,wire_length_um,97336.5
cluster_eco1,bench_fir_cycles_per_thousand_outputs,1000
cluster_eco1,bench_fir_steady_end_ns,34686
cluster_eco1,bench_fir_steady_start_ns,28383
cluster_eco1,bench_ingress_to_egress_cycles,14
cluster_eco1,bench_ring_busy_replies_of_eight,4
cluster_eco1,bench_ring_requests_checked,328
cluster_eco1,bench_shift_end_ns,20103
cluster_eco1,bench_shift_start_ns,93
cluster_eco1,cell_area_um2,1946.08
cluster_eco1,core_area_um2,56857.8
cluster_eco1,die_area_um2,56857.8
cluster_eco1,excepted_endpoints,6346
cluster_eco1,exceptions,27
cluster_eco1,hold_slack_ns,0.006767
cluster_eco1,max_delays_ns,11.176
cluster_eco1,multicycles,3
cluster_eco1,period_ns,1.176
cluster_eco1,power_mw,58.2301
cluster_eco1,setup_slack_ns,0.13143
cluster_eco1,synth_cells,9273
cluster_eco1,timed_endpoints,20325
cluster_eco1,wire_length_um,90221.8
cluster_low_power,bench_fir_cycles_per_thousand_outputs,1000
cluster_low_power,bench_fir_steady_end_ns,34686
cluster_low_power,bench_fir_steady_start_ns,28383
cluster_low_power,bench_ingress_to_egress_cycles,14
cluster_low_power,bench_ring_busy_replies_of_eight,4
cluster_low_power,bench_ring_requests_checked,328
cluster_low_power,bench_shift_end_ns,20103
cluster_low_power,bench_shift_start_ns,93
cluster_low_power,cell_area_um2,1946.08
cluster_low_power,core_area_um2,56857.8
cluster_low_power,die_area_um2,56857.8
cluster_low_power,excepted_endpoints,6346
cluster_low_power,exceptions,27
cluster_low_power,hold_slack_ns,0.006767
cluster_low_power,max_delays_ns,11.176
cluster_low_power,multicycles,3
cluster_low_power,period_ns,1.176
cluster_low_power,power_mw,52.718
cluster_low_power,setup_slack_ns,0.132049
cluster_low_power,synth_cells,9273
cluster_low_power,timed_endpoints,20325
cluster_low_power,wire_length_um,90221.8
cluster_repair,bench_fir_cycles_per_thousand_outputs,1000
cluster_repair,bench_fir_steady_end_ns,34716
cluster_repair,bench_fir_steady_start_ns,28412
cluster_repair,bench_ingress_to_egress_cycles,14
cluster_repair,bench_ring_busy_replies_of_eight,4
cluster_repair,bench_ring_requests_checked,328
cluster_repair,bench_shift_end_ns,20127
cluster_repair,bench_shift_start_ns,117
cluster_repair,cell_area_um2,1980.61
cluster_repair,core_area_um2,52024.9
cluster_repair,die_area_um2,52024.9
cluster_repair,excepted_endpoints,6086
cluster_repair,exceptions,28
cluster_repair,hold_slack_ns,0.009451
cluster_repair,max_delays_ns,11.176
cluster_repair,multicycles,3
cluster_repair,period_ns,1.176
cluster_repair,power_mw,52.7486
cluster_repair,setup_slack_ns,0.1265
cluster_repair,synth_cells,9279
cluster_repair,timed_endpoints,20370
cluster_repair,wire_length_um,97231.7
cluster_spares,bench_fir_cycles_per_thousand_outputs,1000
cluster_spares,bench_fir_steady_end_ns,34686
cluster_spares,bench_fir_steady_start_ns,28383
cluster_spares,bench_ingress_to_egress_cycles,14
cluster_spares,bench_ring_busy_replies_of_eight,4
cluster_spares,bench_ring_requests_checked,328
cluster_spares,bench_shift_end_ns,20103
cluster_spares,bench_shift_start_ns,93
cluster_spares,cell_area_um2,1962.29
cluster_spares,core_area_um2,52024.9
cluster_spares,die_area_um2,52024.9
cluster_spares,excepted_endpoints,6366
cluster_spares,exceptions,27
cluster_spares,hold_slack_ns,0.010942
cluster_spares,max_delays_ns,11.176
cluster_spares,multicycles,3
cluster_spares,period_ns,1.176
cluster_spares,power_mw,52.7094
cluster_spares,setup_slack_ns,0.088938
cluster_spares,synth_cells,9317
cluster_spares,timed_endpoints,20325
cluster_spares,wire_length_um,98228.5
tile,bench_fir_cycles_per_thousand_outputs,1000
tile,bench_fir_steady_end_ns,34686
tile,bench_fir_steady_start_ns,28383
tile,bench_ingress_to_egress_cycles,14
tile,bench_ring_busy_replies_of_eight,4
tile,bench_ring_requests_checked,328
tile,bench_shift_end_ns,20103
tile,bench_shift_start_ns,93
tile,cell_area_um2,2780.13
tile,core_area_um2,4703.22
tile,die_area_um2,5004.15
tile,excepted_endpoints,7974
tile,exceptions,14
tile,hold_slack_ns,0.010657
tile,max_delays_ns,1.495
tile,multicycles,3
tile,period_ns,1.176
tile,power_mw,6.7477
tile,setup_slack_ns,0.002649
tile,synth_cells,17758
tile,timed_endpoints,18789
tile,wire_length_um,117008
tile_compact,bench_fir_cycles_per_thousand_outputs,1000
tile_compact,bench_fir_steady_end_ns,34686
tile_compact,bench_fir_steady_start_ns,28383
tile_compact,bench_ingress_to_egress_cycles,14
tile_compact,bench_ring_busy_replies_of_eight,4
tile_compact,bench_ring_requests_checked,328
tile_compact,bench_shift_end_ns,20103
tile_compact,bench_shift_start_ns,93
tile_compact,cell_area_um2,2628.34
tile_compact,core_area_um2,4411.62
tile_compact,die_area_um2,4703.22
tile_compact,excepted_endpoints,7816
tile_compact,exceptions,15
tile_compact,hold_slack_ns,0.007274
tile_compact,max_delays_ns,1.495
tile_compact,multicycles,3
tile_compact,period_ns,1.176
tile_compact,power_mw,6.02426
tile_compact,setup_slack_ns,0.001446
tile_compact,synth_cells,16429
tile_compact,timed_endpoints,19073
tile_compact,wire_length_um,105219
tile_low_power,bench_fir_cycles_per_thousand_outputs,1000
tile_low_power,bench_fir_steady_end_ns,34686
tile_low_power,bench_fir_steady_start_ns,28383
tile_low_power,bench_ingress_to_egress_cycles,14
tile_low_power,bench_ring_busy_replies_of_eight,4
tile_low_power,bench_ring_requests_checked,328
tile_low_power,bench_shift_end_ns,20103
tile_low_power,bench_shift_start_ns,93
tile_low_power,cell_area_um2,2655.48
tile_low_power,core_area_um2,4703.22
tile_low_power,die_area_um2,5004.15
tile_low_power,excepted_endpoints,7816
tile_low_power,exceptions,15
tile_low_power,hold_slack_ns,0.007567
tile_low_power,max_delays_ns,1.495
tile_low_power,multicycles,3
tile_low_power,period_ns,1.176
tile_low_power,power_mw,6.06167
tile_low_power,setup_slack_ns,0.004565
tile_low_power,synth_cells,16429
tile_low_power,timed_endpoints,19073
tile_low_power,wire_length_um,105062
tile_spares,bench_fir_cycles_per_thousand_outputs,1000
tile_spares,bench_fir_steady_end_ns,34686
tile_spares,bench_fir_steady_start_ns,28383
tile_spares,bench_ingress_to_egress_cycles,14
tile_spares,bench_ring_busy_replies_of_eight,4
tile_spares,bench_ring_requests_checked,328
tile_spares,bench_shift_end_ns,20103
tile_spares,bench_shift_start_ns,93
tile_spares,cell_area_um2,2663.85
tile_spares,core_area_um2,4411.62
tile_spares,die_area_um2,4703.22
tile_spares,excepted_endpoints,7816
tile_spares,exceptions,15
tile_spares,hold_slack_ns,0.007589
tile_spares,max_delays_ns,1.495
tile_spares,multicycles,3
tile_spares,period_ns,1.176
tile_spares,power_mw,6.04694
tile_spares,setup_slack_ns,0.005585
tile_spares,synth_cells,16429
tile_spares,timed_endpoints,19073
tile_spares,wire_length_um,105297
