name,figure,value
albacore_duc,bench_cancellation_depth_db,24
albacore_duc,bench_carrier_latency_cycles,230
albacore_duc,bench_dac_samples_per_kcycle,1000
albacore_duc,bench_rls_update_cycles_per_band,245
albacore_duc,cell_area_um2,21540.9
albacore_duc,core_area_um2,68309
albacore_duc,die_area_um2,69442.8
albacore_duc,excepted_endpoints,82618
albacore_duc,exceptions,60
albacore_duc,hold_slack_ns,0.007511
albacore_duc,max_delays_ns,21.6665
albacore_duc,period_ns,1
albacore_duc,power_mw,63.0949
albacore_duc,setup_slack_ns,0.017954
albacore_duc,synth_cells,117225
albacore_duc,timed_endpoints,195839
albacore_duc,wire_length_um,767380
