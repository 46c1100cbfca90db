name,figure,value
leery_cata,bench_instants_per_10k_cycles,4370.1
leery_cata,cell_area_um2,6715.02
leery_cata,core_area_um2,33634.3
leery_cata,die_area_um2,35283.6
leery_cata,excepted_endpoints,356
leery_cata,exceptions,8
leery_cata,hold_slack_ns,0.004726
leery_cata,max_delays_ns,0.6
leery_cata,period_ns,0.8889
leery_cata,power_mw,80.4544
leery_cata,setup_slack_ns,0.041044
leery_cata,synth_cells,36995
leery_cata,timed_endpoints,38262
leery_cata,wire_length_um,437856
leery_cata-compact,bench_instants_per_10k_cycles,4370.1
leery_cata-compact,cell_area_um2,6836.84
leery_cata-compact,core_area_um2,26426.8
leery_cata-compact,die_area_um2,27891.3
leery_cata-compact,excepted_endpoints,308
leery_cata-compact,exceptions,8
leery_cata-compact,hold_slack_ns,0.004403
leery_cata-compact,max_delays_ns,0.6
leery_cata-compact,period_ns,0.8889
leery_cata-compact,power_mw,80.7663
leery_cata-compact,setup_slack_ns,0.023631
leery_cata-compact,synth_cells,37490
leery_cata-compact,timed_endpoints,38738
leery_cata-compact,wire_length_um,466329
leery_cata-eco1,bench_instants_per_10k_cycles,4370.1
leery_cata-eco1,cell_area_um2,6856.35
leery_cata-eco1,core_area_um2,33634.3
leery_cata-eco1,die_area_um2,35283.6
leery_cata-eco1,excepted_endpoints,308
leery_cata-eco1,exceptions,8
leery_cata-eco1,hold_slack_ns,0.004732
leery_cata-eco1,max_delays_ns,0.6
leery_cata-eco1,period_ns,0.8889
leery_cata-eco1,power_mw,80.5977
leery_cata-eco1,setup_slack_ns,0.040082
leery_cata-eco1,synth_cells,37490
leery_cata-eco1,timed_endpoints,38738
leery_cata-eco1,wire_length_um,466945
leery_cata-fast,bench_instants_per_10k_cycles,4001
leery_cata-fast,bench_marker_closes_certain,2
leery_cata-fast,bench_marker_closes_seen,2
leery_cata-fast,bench_marker_closes_uncertain,0
leery_cata-fast,cell_area_um2,6922.7
leery_cata-fast,core_area_um2,33634.3
leery_cata-fast,die_area_um2,35283.6
leery_cata-fast,excepted_endpoints,308
leery_cata-fast,exceptions,8
leery_cata-fast,hold_slack_ns,0.009859
leery_cata-fast,max_delays_ns,0.6
leery_cata-fast,period_ns,0.8138
leery_cata-fast,power_mw,86.9682
leery_cata-fast,setup_slack_ns,0.018176
leery_cata-fast,synth_cells,37484
leery_cata-fast,timed_endpoints,38738
leery_cata-fast,wire_length_um,450918
