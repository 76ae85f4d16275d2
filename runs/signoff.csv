name,figure,value
sailor_bpi,bench_latency_cycles,16
sailor_bpi,bench_throughput_mbps,6551.3
sailor_bpi,cell_area_um2,2.57273e+06
sailor_bpi,core_area_um2,6.2065e+06
sailor_bpi,die_area_um2,6.31606e+06
sailor_bpi,excepted_endpoints,7538
sailor_bpi,exceptions,16
sailor_bpi,hold_slack_ns,0.096907
sailor_bpi,max_delays_ns,7.692
sailor_bpi,multicycles,3
sailor_bpi,period_ns,7.692
sailor_bpi,power_mw,177.347
sailor_bpi,setup_slack_ns,0.051158
sailor_bpi,synth_cells,148437
sailor_bpi,timed_endpoints,75847
sailor_bpi,wire_length_um,1.56237e+07
sailor_bpi-des,bench_des_mixed_throughput_mbps,5091.5
sailor_bpi-des,bench_des_throughput_mbps,4561.2
sailor_bpi-des,bench_latency_cycles,16
sailor_bpi-des,bench_throughput_mbps,6551.3
sailor_bpi-des,cell_area_um2,2.76979e+06
sailor_bpi-des,core_area_um2,6.2065e+06
sailor_bpi-des,die_area_um2,6.31606e+06
sailor_bpi-des,excepted_endpoints,7284
sailor_bpi-des,exceptions,16
sailor_bpi-des,hold_slack_ns,0.099506
sailor_bpi-des,max_delays_ns,7.692
sailor_bpi-des,multicycles,3
sailor_bpi-des,period_ns,7.692
sailor_bpi-des,power_mw,192.014
sailor_bpi-des,setup_slack_ns,0.008315
sailor_bpi-des,synth_cells,162667
sailor_bpi-des,timed_endpoints,77108
sailor_bpi-des,wire_length_um,1.68842e+07
