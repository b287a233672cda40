name,figure,value
rwe_slice-base,bench_header_rate_pct,100
rwe_slice-base,bench_latency_cycles,7
rwe_slice-base,bench_lost_cycles_per_op,1
rwe_slice-base,cell_area_um2,5032.42
rwe_slice-base,core_area_um2,26182.8
rwe_slice-base,die_area_um2,26608.5
rwe_slice-base,excepted_endpoints,76
rwe_slice-base,exceptions,4
rwe_slice-base,hold_slack_ns,-0.013965
rwe_slice-base,max_delays_ns,1
rwe_slice-base,period_ns,1
rwe_slice-base,power_mw,64.6555
rwe_slice-base,setup_slack_ns,-0.003377
rwe_slice-base,synth_cells,24591
rwe_slice-base,timed_endpoints,23220
rwe_slice-base,wire_length_um,412190
rwe_slice-final,bench_header_rate_pct,100
rwe_slice-final,bench_latency_cycles,7
rwe_slice-final,bench_lost_cycles_per_op,1
rwe_slice-final,cell_area_um2,5312.75
rwe_slice-final,core_area_um2,26182.8
rwe_slice-final,die_area_um2,26608.5
rwe_slice-final,excepted_endpoints,76
rwe_slice-final,exceptions,4
rwe_slice-final,hold_slack_ns,-0.016554
rwe_slice-final,max_delays_ns,1
rwe_slice-final,period_ns,1
rwe_slice-final,power_mw,65.2269
rwe_slice-final,setup_slack_ns,0.009674
rwe_slice-final,synth_cells,26219
rwe_slice-final,timed_endpoints,23848
rwe_slice-final,wire_length_um,449501
rwe_top-base,bench_header_rate_pct,100
rwe_top-base,bench_latency_cycles,7
rwe_top-base,bench_lost_cycles_per_op,1
rwe_top-base,cell_area_um2,4438.27
rwe_top-base,core_area_um2,258110
rwe_top-base,die_area_um2,259003
rwe_top-base,excepted_endpoints,1064
rwe_top-base,exceptions,12
rwe_top-base,hold_slack_ns,-0.029563
rwe_top-base,max_delays_ns,1
rwe_top-base,multicycles,19
rwe_top-base,period_ns,1
rwe_top-base,power_mw,5.53126
rwe_top-base,setup_slack_ns,-0.015396
rwe_top-base,synth_cells,10678
rwe_top-base,timed_endpoints,36100
rwe_top-base,wire_length_um,754484
rwe_top-final,bench_header_rate_pct,100
rwe_top-final,bench_latency_cycles,7
rwe_top-final,bench_lost_cycles_per_op,1
rwe_top-final,cell_area_um2,4477.49
rwe_top-final,core_area_um2,258110
rwe_top-final,die_area_um2,259003
rwe_top-final,excepted_endpoints,1064
rwe_top-final,exceptions,12
rwe_top-final,hold_slack_ns,-0.03919
rwe_top-final,max_delays_ns,1
rwe_top-final,multicycles,19
rwe_top-final,period_ns,1
rwe_top-final,power_mw,527.219
rwe_top-final,setup_slack_ns,0.005544
rwe_top-final,synth_cells,10678
rwe_top-final,timed_endpoints,36104
rwe_top-final,wire_length_um,747258
rwe_top_eco-base,bench_header_rate_pct,100
rwe_top_eco-base,bench_latency_cycles,7
rwe_top_eco-base,bench_lost_cycles_per_op,1
rwe_top_eco-base,cell_area_um2,4439.97
rwe_top_eco-base,core_area_um2,258110
rwe_top_eco-base,die_area_um2,259003
rwe_top_eco-base,excepted_endpoints,1064
rwe_top_eco-base,exceptions,12
rwe_top_eco-base,hold_slack_ns,-0.029562
rwe_top_eco-base,max_delays_ns,1
rwe_top_eco-base,multicycles,19
rwe_top_eco-base,period_ns,1
rwe_top_eco-base,power_mw,522.775
rwe_top_eco-base,setup_slack_ns,-0.015518
rwe_top_eco-base,synth_cells,10667
rwe_top_eco-base,timed_endpoints,36100
rwe_top_eco-base,wire_length_um,754688
rwe_top_eco-final,bench_header_rate_pct,100
rwe_top_eco-final,bench_latency_cycles,7
rwe_top_eco-final,bench_lost_cycles_per_op,1
rwe_top_eco-final,cell_area_um2,4479.19
rwe_top_eco-final,core_area_um2,258110
rwe_top_eco-final,die_area_um2,259003
rwe_top_eco-final,excepted_endpoints,1064
rwe_top_eco-final,exceptions,12
rwe_top_eco-final,hold_slack_ns,-0.039174
rwe_top_eco-final,max_delays_ns,1
rwe_top_eco-final,multicycles,19
rwe_top_eco-final,period_ns,1
rwe_top_eco-final,power_mw,527.219
rwe_top_eco-final,setup_slack_ns,0.005544
rwe_top_eco-final,synth_cells,10667
rwe_top_eco-final,timed_endpoints,36104
rwe_top_eco-final,wire_length_um,747436
