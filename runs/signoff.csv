name,figure,value
quilotoa_rab,bench_egress_clk_shortest_phase_ps,444
quilotoa_rab,bench_egress_throughput_pct,100
quilotoa_rab,bench_egress_throughput_reduced_pct,99.96
quilotoa_rab,bench_egress_throughput_startup_pct,99
quilotoa_rab,bench_first_beat_latency_cycles,9
quilotoa_rab,bench_rate_drift_phase_gap_ps,9
quilotoa_rab,bench_rate_drift_switches,226
quilotoa_rab,cell_area_um2,13518.2
quilotoa_rab,core_area_um2,40688.7
quilotoa_rab,die_area_um2,41574
quilotoa_rab,excepted_endpoints,2987
quilotoa_rab,exceptions,39
quilotoa_rab,hold_slack_ns,0.000998
quilotoa_rab,max_delays_ns,0.8889
quilotoa_rab,period_ns,0.8889
quilotoa_rab,power_mw,107.997
quilotoa_rab,setup_slack_ns,-0.015433
quilotoa_rab,synth_cells,79621
quilotoa_rab,timed_endpoints,93531
quilotoa_rab,wire_length_um,1.07982e+06
