name,figure,value
arb_port,bench_busy_latency_cycles,14
arb_port,bench_idle_latency_cycles,7
arb_port,bench_port_bytes_per_kcycle,32000
arb_port,bench_slot_fill_pct,75
arb_port,cell_area_um2,3923.42
arb_port,core_area_um2,12850.8
arb_port,die_area_um2,12916.7
arb_port,excepted_endpoints,0
arb_port,exceptions,2
arb_port,hold_slack_ns,0.01636
arb_port,period_ns,0.941176
arb_port,power_mw,48.2216
arb_port,setup_slack_ns,0.034159
arb_port,synth_cells,23127
arb_port,timed_endpoints,15448
arb_port,wire_length_um,322530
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
arb_port_fast,bench_slot_fill_pct,75
arb_port_fast,cell_area_um2,3888.17
arb_port_fast,core_area_um2,12850.8
arb_port_fast,die_area_um2,12916.7
arb_port_fast,excepted_endpoints,0
arb_port_fast,exceptions,2
arb_port_fast,hold_slack_ns,0.016552
arb_port_fast,period_ns,0.888889
arb_port_fast,power_mw,50.3386
arb_port_fast,setup_slack_ns,0.028248
arb_port_fast,synth_cells,23206
arb_port_fast,timed_endpoints,15448
arb_port_fast,wire_length_um,312313
arb_port_la2,bench_busy_latency_cycles,14
arb_port_la2,bench_idle_latency_cycles,7
arb_port_la2,bench_port_bytes_per_kcycle,32000
arb_port_la2,bench_slot_fill_pct,73
arb_port_la2,cell_area_um2,3690.42
arb_port_la2,core_area_um2,12850.8
arb_port_la2,die_area_um2,12916.7
arb_port_la2,excepted_endpoints,0
arb_port_la2,exceptions,2
arb_port_la2,hold_slack_ns,0.017616
arb_port_la2,period_ns,0.941176
arb_port_la2,power_mw,47.6872
arb_port_la2,setup_slack_ns,0.044723
arb_port_la2,synth_cells,22686
arb_port_la2,timed_endpoints,14014
arb_port_la2,wire_length_um,300956
arb_tile,bench_busy_latency_cycles,14
arb_tile,bench_idle_latency_cycles,7
arb_tile,bench_port_bytes_per_kcycle,32000
arb_tile,bench_slot_fill_pct,75
arb_tile,cell_area_um2,1454.65
arb_tile,core_area_um2,52371.2
arb_tile,die_area_um2,70943.7
arb_tile,excepted_endpoints,410
arb_tile,exceptions,34
arb_tile,hold_slack_ns,0.009931
arb_tile,max_delays_ns,11.9412
arb_tile,period_ns,0.941176
arb_tile,power_mw,260.084
arb_tile,setup_slack_ns,0.016344
arb_tile,synth_cells,5624
arb_tile,timed_endpoints,14444
arb_tile,wire_length_um,199635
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
arb_tile_fast,bench_slot_fill_pct,75
arb_tile_fast,cell_area_um2,1475.61
arb_tile_fast,core_area_um2,52371.2
arb_tile_fast,die_area_um2,70943.7
arb_tile_fast,excepted_endpoints,410
arb_tile_fast,exceptions,34
arb_tile_fast,hold_slack_ns,0.010631
arb_tile_fast,max_delays_ns,11.8889
arb_tile_fast,period_ns,0.888889
arb_tile_fast,power_mw,269.013
arb_tile_fast,setup_slack_ns,0.02341
arb_tile_fast,synth_cells,5620
arb_tile_fast,timed_endpoints,14444
arb_tile_fast,wire_length_um,205421
arb_tile_fast_ro_write,bench_busy_latency_cycles,14
arb_tile_fast_ro_write,bench_idle_latency_cycles,7
arb_tile_fast_ro_write,bench_port_bytes_per_kcycle,32000
arb_tile_fast_ro_write,bench_slot_fill_pct,75
arb_tile_fast_ro_write,cell_area_um2,1475.61
arb_tile_fast_ro_write,core_area_um2,52371.2
arb_tile_fast_ro_write,die_area_um2,70943.7
arb_tile_fast_ro_write,excepted_endpoints,410
arb_tile_fast_ro_write,exceptions,34
arb_tile_fast_ro_write,hold_slack_ns,0.01063
arb_tile_fast_ro_write,max_delays_ns,11.8889
arb_tile_fast_ro_write,period_ns,0.888889
arb_tile_fast_ro_write,power_mw,269.016
arb_tile_fast_ro_write,setup_slack_ns,0.025081
arb_tile_fast_ro_write,synth_cells,5619
arb_tile_fast_ro_write,timed_endpoints,14444
arb_tile_fast_ro_write,wire_length_um,205782
arb_tile_la2,bench_busy_latency_cycles,14
arb_tile_la2,bench_idle_latency_cycles,7
arb_tile_la2,bench_port_bytes_per_kcycle,32000
arb_tile_la2,bench_slot_fill_pct,73
arb_tile_la2,cell_area_um2,1499.1
arb_tile_la2,core_area_um2,52371.2
arb_tile_la2,die_area_um2,70943.7
arb_tile_la2,excepted_endpoints,410
arb_tile_la2,exceptions,34
arb_tile_la2,hold_slack_ns,0.011827
arb_tile_la2,max_delays_ns,11.9412
arb_tile_la2,period_ns,0.941176
arb_tile_la2,power_mw,258.441
arb_tile_la2,setup_slack_ns,0.026051
arb_tile_la2,synth_cells,5610
arb_tile_la2,timed_endpoints,14444
arb_tile_la2,wire_length_um,202659
arb_tile_la2_ro_write,bench_busy_latency_cycles,14
arb_tile_la2_ro_write,bench_idle_latency_cycles,7
arb_tile_la2_ro_write,bench_port_bytes_per_kcycle,32000
arb_tile_la2_ro_write,bench_slot_fill_pct,73
arb_tile_la2_ro_write,cell_area_um2,1499.1
arb_tile_la2_ro_write,core_area_um2,52371.2
arb_tile_la2_ro_write,die_area_um2,70943.7
arb_tile_la2_ro_write,excepted_endpoints,410
arb_tile_la2_ro_write,exceptions,34
arb_tile_la2_ro_write,hold_slack_ns,0.011827
arb_tile_la2_ro_write,max_delays_ns,11.9412
arb_tile_la2_ro_write,period_ns,0.941176
arb_tile_la2_ro_write,power_mw,258.443
arb_tile_la2_ro_write,setup_slack_ns,0.026051
arb_tile_la2_ro_write,synth_cells,5651
arb_tile_la2_ro_write,timed_endpoints,14444
arb_tile_la2_ro_write,wire_length_um,202991
arb_tile_ro_write,bench_busy_latency_cycles,14
arb_tile_ro_write,bench_idle_latency_cycles,7
arb_tile_ro_write,bench_port_bytes_per_kcycle,32000
arb_tile_ro_write,bench_slot_fill_pct,75
arb_tile_ro_write,cell_area_um2,1454.65
arb_tile_ro_write,core_area_um2,52371.2
arb_tile_ro_write,die_area_um2,70943.7
arb_tile_ro_write,excepted_endpoints,410
arb_tile_ro_write,exceptions,34
arb_tile_ro_write,hold_slack_ns,0.011732
arb_tile_ro_write,max_delays_ns,11.9412
arb_tile_ro_write,period_ns,0.941176
arb_tile_ro_write,power_mw,260.086
arb_tile_ro_write,setup_slack_ns,0.016343
arb_tile_ro_write,synth_cells,5616
arb_tile_ro_write,timed_endpoints,14444
arb_tile_ro_write,wire_length_um,199968
