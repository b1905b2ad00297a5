name,figure,value
quilotoa_rab,bench_egress_throughput_pct,98.74
quilotoa_rab,bench_egress_throughput_reduced_pct,100
quilotoa_rab,bench_first_beat_latency_cycles,9
quilotoa_rab,cell_area_um2,11887.4
quilotoa_rab,core_area_um2,40688.7
quilotoa_rab,die_area_um2,41574
quilotoa_rab,excepted_endpoints,2784
quilotoa_rab,exceptions,38
quilotoa_rab,hold_slack_ns,-0.122834
quilotoa_rab,max_delays_ns,0.8889
quilotoa_rab,period_ns,0.8889
quilotoa_rab,power_mw,98.7466
quilotoa_rab,setup_slack_ns,-0.237349
quilotoa_rab,synth_cells,70271
quilotoa_rab,timed_endpoints,85851
quilotoa_rab,wire_length_um,943848
