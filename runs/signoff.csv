name,figure,value
anglesite_cabac,bench_cycles,41053
anglesite_cabac,bench_gbin_per_s,2.037
anglesite_cabac,bench_peak_gbin_per_s,3.129
anglesite_cabac,bench_qp_latency_cycles,7
anglesite_cabac,cell_area_um2,19467.2
anglesite_cabac,core_area_um2,69831.1
anglesite_cabac,die_area_um2,71008.9
anglesite_cabac,excepted_endpoints,520
anglesite_cabac,exceptions,12
anglesite_cabac,hold_slack_ns,0.005214
anglesite_cabac,max_delays_ns,0.909
anglesite_cabac,period_ns,0.909
anglesite_cabac,power_mw,125.119
anglesite_cabac,setup_slack_ns,0.043895
anglesite_cabac,synth_cells,104176
anglesite_cabac,timed_endpoints,185235
anglesite_cabac,wire_length_um,1.1012e+06
anglesite_cabac-eco1,bench_cycles,41053
anglesite_cabac-eco1,bench_gbin_per_s,2.037
anglesite_cabac-eco1,bench_peak_gbin_per_s,3.129
anglesite_cabac-eco1,bench_qp_latency_cycles,7
anglesite_cabac-eco1,cell_area_um2,19520.5
anglesite_cabac-eco1,core_area_um2,67665.8
anglesite_cabac-eco1,die_area_um2,68829.6
anglesite_cabac-eco1,excepted_endpoints,520
anglesite_cabac-eco1,exceptions,12
anglesite_cabac-eco1,hold_slack_ns,0.004606
anglesite_cabac-eco1,max_delays_ns,0.909
anglesite_cabac-eco1,period_ns,0.909
anglesite_cabac-eco1,power_mw,124.845
anglesite_cabac-eco1,setup_slack_ns,0.04045
anglesite_cabac-eco1,synth_cells,104144
anglesite_cabac-eco1,timed_endpoints,185259
anglesite_cabac-eco1,wire_length_um,1.07473e+06
anglesite_cabac-eco2,bench_cycles,41053
anglesite_cabac-eco2,bench_gbin_per_s,2.037
anglesite_cabac-eco2,bench_peak_gbin_per_s,3.129
anglesite_cabac-eco2,bench_qp_latency_cycles,7
anglesite_cabac-eco2,cell_area_um2,19466.4
anglesite_cabac-eco2,core_area_um2,67665.8
anglesite_cabac-eco2,die_area_um2,68829.6
anglesite_cabac-eco2,excepted_endpoints,520
anglesite_cabac-eco2,exceptions,12
anglesite_cabac-eco2,hold_slack_ns,0.004528
anglesite_cabac-eco2,max_delays_ns,0.909
anglesite_cabac-eco2,period_ns,0.909
anglesite_cabac-eco2,power_mw,125.221
anglesite_cabac-eco2,setup_slack_ns,0.046263
anglesite_cabac-eco2,synth_cells,105573
anglesite_cabac-eco2,timed_endpoints,186855
anglesite_cabac-eco2,wire_length_um,1.06379e+06
anglesite_cabac-short,bench_cycles,41053
anglesite_cabac-short,bench_gbin_per_s,2.037
anglesite_cabac-short,bench_peak_gbin_per_s,3.129
anglesite_cabac-short,bench_qp_latency_cycles,7
anglesite_cabac-short,cell_area_um2,19515.2
anglesite_cabac-short,core_area_um2,67665.8
anglesite_cabac-short,die_area_um2,68829.6
anglesite_cabac-short,excepted_endpoints,520
anglesite_cabac-short,exceptions,12
anglesite_cabac-short,hold_slack_ns,0.005232
anglesite_cabac-short,max_delays_ns,0.909
anglesite_cabac-short,period_ns,0.909
anglesite_cabac-short,power_mw,124.839
anglesite_cabac-short,setup_slack_ns,0.040508
anglesite_cabac-short,synth_cells,104176
anglesite_cabac-short,timed_endpoints,185235
anglesite_cabac-short,wire_length_um,1.07371e+06
anglesite_cabac_1200,bench_cycles,41053
anglesite_cabac_1200,bench_gbin_per_s,2.223
anglesite_cabac_1200,bench_peak_gbin_per_s,3.414
anglesite_cabac_1200,bench_qp_latency_cycles,7
anglesite_cabac_1200,cell_area_um2,19512
anglesite_cabac_1200,core_area_um2,67665.8
anglesite_cabac_1200,die_area_um2,68829.6
anglesite_cabac_1200,excepted_endpoints,520
anglesite_cabac_1200,exceptions,12
anglesite_cabac_1200,hold_slack_ns,0.005942
anglesite_cabac_1200,max_delays_ns,0.833
anglesite_cabac_1200,period_ns,0.833
anglesite_cabac_1200,power_mw,136.128
anglesite_cabac_1200,setup_slack_ns,0.026273
anglesite_cabac_1200,synth_cells,104685
anglesite_cabac_1200,timed_endpoints,186855
anglesite_cabac_1200,wire_length_um,1.06249e+06
anglesite_cabac_4k60,bench_cycles,41053
anglesite_cabac_4k60,bench_gbin_per_s,1.371
anglesite_cabac_4k60,bench_peak_gbin_per_s,1.994
anglesite_cabac_4k60,bench_qp_latency_cycles,7
anglesite_cabac_4k60,cell_area_um2,14250.3
anglesite_cabac_4k60,core_area_um2,57317
anglesite_cabac_4k60,die_area_um2,58384.6
anglesite_cabac_4k60,excepted_endpoints,520
anglesite_cabac_4k60,exceptions,12
anglesite_cabac_4k60,hold_slack_ns,0.005777
anglesite_cabac_4k60,max_delays_ns,0.909
anglesite_cabac_4k60,period_ns,0.909
anglesite_cabac_4k60,power_mw,104.016
anglesite_cabac_4k60,setup_slack_ns,0.092052
anglesite_cabac_4k60,synth_cells,76314
anglesite_cabac_4k60,timed_endpoints,136581
anglesite_cabac_4k60,wire_length_um,774017
