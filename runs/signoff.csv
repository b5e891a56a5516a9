name,figure,value
arb_port,bench_busy_latency_cycles,14
arb_port,bench_idle_latency_cycles,7
arb_port,bench_port_bytes_per_kcycle,32000
arb_port,bench_slot_fill_pct,72
arb_port,cell_area_um2,3877.65
arb_port,core_area_um2,12850.8
arb_port,die_area_um2,12916.7
arb_port,excepted_endpoints,0
arb_port,exceptions,2
arb_port,hold_slack_ns,0.017629
arb_port,period_ns,0.941176
arb_port,power_mw,47.7374
arb_port,setup_slack_ns,0.042468
arb_port,synth_cells,23421
arb_port,timed_endpoints,15452
arb_port,wire_length_um,306096
arb_port_crd_due,bench_busy_latency_cycles,14
arb_port_crd_due,bench_idle_latency_cycles,7
arb_port_crd_due,bench_port_bytes_per_kcycle,32000
arb_port_crd_due,bench_slot_fill_pct,75
arb_port_crd_due,cell_area_um2,3858.45
arb_port_crd_due,core_area_um2,12850.8
arb_port_crd_due,die_area_um2,12916.7
arb_port_crd_due,excepted_endpoints,0
arb_port_crd_due,exceptions,2
arb_port_crd_due,hold_slack_ns,0.016948
arb_port_crd_due,period_ns,0.941176
arb_port_crd_due,power_mw,48.0262
arb_port_crd_due,setup_slack_ns,0.021021
arb_port_crd_due,synth_cells,23127
arb_port_crd_due,timed_endpoints,15448
arb_port_crd_due,wire_length_um,315250
arb_port_fast,bench_busy_latency_cycles,14
arb_port_fast,bench_idle_latency_cycles,7
arb_port_fast,bench_port_bytes_per_kcycle,32000
arb_port_fast,bench_slot_fill_pct,72
arb_port_fast,cell_area_um2,3851.25
arb_port_fast,core_area_um2,12850.8
arb_port_fast,die_area_um2,12916.7
arb_port_fast,excepted_endpoints,0
arb_port_fast,exceptions,2
arb_port_fast,hold_slack_ns,0.016154
arb_port_fast,period_ns,0.888889
arb_port_fast,power_mw,49.8742
arb_port_fast,setup_slack_ns,0.027355
arb_port_fast,synth_cells,23303
arb_port_fast,timed_endpoints,15452
arb_port_fast,wire_length_um,315649
arb_port_la2,bench_busy_latency_cycles,14
arb_port_la2,bench_idle_latency_cycles,7
arb_port_la2,bench_port_bytes_per_kcycle,32000
arb_port_la2,bench_slot_fill_pct,70
arb_port_la2,cell_area_um2,3675.08
arb_port_la2,core_area_um2,12850.8
arb_port_la2,die_area_um2,12916.7
arb_port_la2,excepted_endpoints,0
arb_port_la2,exceptions,2
arb_port_la2,hold_slack_ns,0.013096
arb_port_la2,period_ns,0.941176
arb_port_la2,power_mw,47.5179
arb_port_la2,setup_slack_ns,0.03596
arb_port_la2,synth_cells,22719
arb_port_la2,timed_endpoints,14018
arb_port_la2,wire_length_um,304541
arb_tile,bench_busy_latency_cycles,14
arb_tile,bench_idle_latency_cycles,7
arb_tile,bench_port_bytes_per_kcycle,32000
arb_tile,bench_slot_fill_pct,72
arb_tile,cell_area_um2,1406.21
arb_tile,core_area_um2,52371.2
arb_tile,die_area_um2,70943.7
arb_tile,excepted_endpoints,410
arb_tile,exceptions,34
arb_tile,hold_slack_ns,0.012107
arb_tile,max_delays_ns,11.9412
arb_tile,period_ns,0.941176
arb_tile,power_mw,258.175
arb_tile,setup_slack_ns,0.039563
arb_tile,synth_cells,5638
arb_tile,timed_endpoints,14444
arb_tile,wire_length_um,200522
arb_tile_crd_due,bench_busy_latency_cycles,14
arb_tile_crd_due,bench_idle_latency_cycles,7
arb_tile_crd_due,bench_port_bytes_per_kcycle,32000
arb_tile_crd_due,bench_slot_fill_pct,75
arb_tile_crd_due,cell_area_um2,1456.47
arb_tile_crd_due,core_area_um2,52371.2
arb_tile_crd_due,die_area_um2,70943.7
arb_tile_crd_due,excepted_endpoints,410
arb_tile_crd_due,exceptions,34
arb_tile_crd_due,hold_slack_ns,0.012351
arb_tile_crd_due,max_delays_ns,11.9412
arb_tile_crd_due,period_ns,0.941176
arb_tile_crd_due,power_mw,259.566
arb_tile_crd_due,setup_slack_ns,0.008335
arb_tile_crd_due,synth_cells,5599
arb_tile_crd_due,timed_endpoints,14444
arb_tile_crd_due,wire_length_um,201555
arb_tile_fast,bench_busy_latency_cycles,14
arb_tile_fast,bench_idle_latency_cycles,7
arb_tile_fast,bench_port_bytes_per_kcycle,32000
arb_tile_fast,bench_slot_fill_pct,72
arb_tile_fast,cell_area_um2,1483.79
arb_tile_fast,core_area_um2,52371.2
arb_tile_fast,die_area_um2,70943.7
arb_tile_fast,excepted_endpoints,410
arb_tile_fast,exceptions,34
arb_tile_fast,hold_slack_ns,0.009129
arb_tile_fast,max_delays_ns,11.8889
arb_tile_fast,period_ns,0.888889
arb_tile_fast,power_mw,267.265
arb_tile_fast,setup_slack_ns,0.032866
arb_tile_fast,synth_cells,5648
arb_tile_fast,timed_endpoints,14444
arb_tile_fast,wire_length_um,204001
arb_tile_fast_ro_write,bench_busy_latency_cycles,14
arb_tile_fast_ro_write,bench_idle_latency_cycles,7
arb_tile_fast_ro_write,bench_port_bytes_per_kcycle,32000
arb_tile_fast_ro_write,bench_slot_fill_pct,72
arb_tile_fast_ro_write,cell_area_um2,1483.79
arb_tile_fast_ro_write,core_area_um2,52371.2
arb_tile_fast_ro_write,die_area_um2,70943.7
arb_tile_fast_ro_write,excepted_endpoints,410
arb_tile_fast_ro_write,exceptions,34
arb_tile_fast_ro_write,hold_slack_ns,0.009126
arb_tile_fast_ro_write,max_delays_ns,11.8889
arb_tile_fast_ro_write,period_ns,0.888889
arb_tile_fast_ro_write,power_mw,267.267
arb_tile_fast_ro_write,setup_slack_ns,0.032904
arb_tile_fast_ro_write,synth_cells,5645
arb_tile_fast_ro_write,timed_endpoints,14444
arb_tile_fast_ro_write,wire_length_um,204382
arb_tile_la2,bench_busy_latency_cycles,14
arb_tile_la2,bench_idle_latency_cycles,7
arb_tile_la2,bench_port_bytes_per_kcycle,32000
arb_tile_la2,bench_slot_fill_pct,70
arb_tile_la2,cell_area_um2,1523.7
arb_tile_la2,core_area_um2,52371.2
arb_tile_la2,die_area_um2,70943.7
arb_tile_la2,excepted_endpoints,410
arb_tile_la2,exceptions,34
arb_tile_la2,hold_slack_ns,0.010343
arb_tile_la2,max_delays_ns,11.9412
arb_tile_la2,period_ns,0.941176
arb_tile_la2,power_mw,257.846
arb_tile_la2,setup_slack_ns,0.027373
arb_tile_la2,synth_cells,5589
arb_tile_la2,timed_endpoints,14444
arb_tile_la2,wire_length_um,204757
arb_tile_la2_ro_write,bench_busy_latency_cycles,14
arb_tile_la2_ro_write,bench_idle_latency_cycles,7
arb_tile_la2_ro_write,bench_port_bytes_per_kcycle,32000
arb_tile_la2_ro_write,bench_slot_fill_pct,70
arb_tile_la2_ro_write,cell_area_um2,1523.7
arb_tile_la2_ro_write,core_area_um2,52371.2
arb_tile_la2_ro_write,die_area_um2,70943.7
arb_tile_la2_ro_write,excepted_endpoints,410
arb_tile_la2_ro_write,exceptions,34
arb_tile_la2_ro_write,hold_slack_ns,0.01045
arb_tile_la2_ro_write,max_delays_ns,11.9412
arb_tile_la2_ro_write,period_ns,0.941176
arb_tile_la2_ro_write,power_mw,257.849
arb_tile_la2_ro_write,setup_slack_ns,0.02746
arb_tile_la2_ro_write,synth_cells,5571
arb_tile_la2_ro_write,timed_endpoints,14444
arb_tile_la2_ro_write,wire_length_um,205097
arb_tile_ro_write,bench_busy_latency_cycles,14
arb_tile_ro_write,bench_idle_latency_cycles,7
arb_tile_ro_write,bench_port_bytes_per_kcycle,32000
arb_tile_ro_write,bench_slot_fill_pct,72
arb_tile_ro_write,cell_area_um2,1406.21
arb_tile_ro_write,core_area_um2,52371.2
arb_tile_ro_write,die_area_um2,70943.7
arb_tile_ro_write,excepted_endpoints,410
arb_tile_ro_write,exceptions,34
arb_tile_ro_write,hold_slack_ns,0.012063
arb_tile_ro_write,max_delays_ns,11.9412
arb_tile_ro_write,period_ns,0.941176
arb_tile_ro_write,power_mw,258.179
arb_tile_ro_write,setup_slack_ns,0.039563
arb_tile_ro_write,synth_cells,5591
arb_tile_ro_write,timed_endpoints,14444
arb_tile_ro_write,wire_length_um,201112
