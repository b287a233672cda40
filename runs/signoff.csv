name,figure,value
rwe_slice-base,bench_header_rate_pct,100
rwe_slice-base,bench_latency_cycles,7
rwe_slice-base,bench_lost_cycles_per_op,1
rwe_slice-base,cell_area_um2,4813.73
rwe_slice-base,core_area_um2,26395.6
rwe_slice-base,die_area_um2,26608.5
rwe_slice-base,excepted_endpoints,76
rwe_slice-base,exceptions,4
rwe_slice-base,hold_slack_ns,-0.163469
rwe_slice-base,max_delays_ns,1
rwe_slice-base,period_ns,1
rwe_slice-base,power_mw,63.9368
rwe_slice-base,setup_slack_ns,-0.230825
rwe_slice-base,synth_cells,24590
rwe_slice-base,timed_endpoints,23214
rwe_slice-base,wire_length_um,389933
