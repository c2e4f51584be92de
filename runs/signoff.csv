name,figure,value
topaz_ctx,bench_idle_end_ns,22806.7
topaz_ctx,bench_idle_start_ns,2584.13
topaz_ctx,bench_load_end_ns,166205
topaz_ctx,bench_load_start_ns,54718.5
topaz_ctx,bench_stream_interval_us,200.806
topaz_ctx,bench_stream_msps,499.249
topaz_ctx,cell_area_um2,664480
topaz_ctx,core_area_um2,1.16913e+06
topaz_ctx,die_area_um2,1.21655e+06
topaz_ctx,excepted_endpoints,4084
topaz_ctx,exceptions,8
topaz_ctx,hold_slack_ns,0.079767
topaz_ctx,max_delays_ns,5
topaz_ctx,period_ns,7.518
topaz_ctx,power_mw,59.204
topaz_ctx,setup_slack_ns,0.116291
topaz_ctx,synth_cells,35174
topaz_ctx,timed_endpoints,20552
topaz_ctx,wire_length_um,1.52934e+06
topaz_rx,bench_idle_end_ns,22806.7
topaz_rx,bench_idle_start_ns,2584.13
topaz_rx,bench_load_end_ns,166205
topaz_rx,bench_load_start_ns,54718.5
topaz_rx,bench_stream_interval_us,200.806
topaz_rx,bench_stream_msps,499.249
topaz_rx,cell_area_um2,1.42221e+06
topaz_rx,core_area_um2,7.65962e+06
topaz_rx,die_area_um2,7.7336e+06
topaz_rx,excepted_endpoints,24019
topaz_rx,exceptions,25
topaz_rx,hold_slack_ns,0.050477
topaz_rx,max_delays_ns,28.5
topaz_rx,period_ns,7.518
topaz_rx,power_mw,328.297
topaz_rx,setup_slack_ns,-0.233513
topaz_rx,synth_cells,102234
topaz_rx,timed_endpoints,68893
topaz_rx,wire_length_um,6.94935e+06
