name,figure,value
ctp_port,bench_lookup_latency_max_cycles,8
ctp_port,bench_lost_frames,0
ctp_port,bench_port_rate_min_mbps,100000
ctp_port,bench_release_latency_max_cycles,5
ctp_port,cell_area_um2,3253.85
ctp_port,core_area_um2,6599.49
ctp_port,die_area_um2,6765.12
ctp_port,excepted_endpoints,0
ctp_port,exceptions,1
ctp_port,hold_slack_ns,0.009196
ctp_port,period_ns,0.96
ctp_port,power_mw,25.4761
ctp_port,setup_slack_ns,0.052686
ctp_port,synth_cells,18988
ctp_port,timed_endpoints,17903
ctp_port,wire_length_um,160551
ctp_port_eco2,bench_lookup_latency_max_cycles,8
ctp_port_eco2,bench_lost_frames,0
ctp_port_eco2,bench_port_rate_min_mbps,100000
ctp_port_eco2,bench_release_latency_max_cycles,5
ctp_port_eco2,cell_area_um2,3278.33
ctp_port_eco2,core_area_um2,6599.49
ctp_port_eco2,die_area_um2,6765.12
ctp_port_eco2,excepted_endpoints,0
ctp_port_eco2,exceptions,2
ctp_port_eco2,hold_slack_ns,0.009073
ctp_port_eco2,period_ns,0.96
ctp_port_eco2,power_mw,25.4248
ctp_port_eco2,setup_slack_ns,0.003048
ctp_port_eco2,synth_cells,18830
ctp_port_eco2,timed_endpoints,14536
ctp_port_eco2,wire_length_um,158110
ctp_port_fast,bench_lookup_latency_max_cycles,8
ctp_port_fast,bench_lost_frames,0
ctp_port_fast,bench_port_rate_min_mbps,112543
ctp_port_fast,bench_release_latency_max_cycles,5
ctp_port_fast,cell_area_um2,3253.85
ctp_port_fast,core_area_um2,6599.49
ctp_port_fast,die_area_um2,6765.12
ctp_port_fast,excepted_endpoints,0
ctp_port_fast,exceptions,1
ctp_port_fast,hold_slack_ns,0.009196
ctp_port_fast,period_ns,0.853
ctp_port_fast,power_mw,28.6042
ctp_port_fast,setup_slack_ns,0.012686
ctp_port_fast,synth_cells,18988
ctp_port_fast,timed_endpoints,17903
ctp_port_fast,wire_length_um,160551
cymbal_ctp,bench_lookup_latency_max_cycles,8
cymbal_ctp,bench_lost_frames,0
cymbal_ctp,bench_port_rate_min_mbps,100000
cymbal_ctp,bench_release_latency_max_cycles,5
cymbal_ctp,cell_area_um2,5357.86
cymbal_ctp,core_area_um2,80207.8
cymbal_ctp,die_area_um2,80865.7
cymbal_ctp,excepted_endpoints,11728
cymbal_ctp,exceptions,9
cymbal_ctp,hold_slack_ns,0.011794
cymbal_ctp,max_delays_ns,10.96
cymbal_ctp,period_ns,0.96
cymbal_ctp,power_mw,210.826
cymbal_ctp,setup_slack_ns,0.088206
cymbal_ctp,synth_cells,16756
cymbal_ctp,timed_endpoints,38476
cymbal_ctp,wire_length_um,610816
cymbal_ctp_eco2,bench_lookup_latency_max_cycles,8
cymbal_ctp_eco2,bench_lost_frames,0
cymbal_ctp_eco2,bench_port_rate_min_mbps,100000
cymbal_ctp_eco2,bench_release_latency_max_cycles,5
cymbal_ctp_eco2,cell_area_um2,4998.93
cymbal_ctp_eco2,core_area_um2,80207.8
cymbal_ctp_eco2,die_area_um2,80865.7
cymbal_ctp_eco2,excepted_endpoints,256
cymbal_ctp_eco2,exceptions,10
cymbal_ctp_eco2,hold_slack_ns,0.0179
cymbal_ctp_eco2,max_delays_ns,0.96
cymbal_ctp_eco2,period_ns,0.96
cymbal_ctp_eco2,power_mw,209.196
cymbal_ctp_eco2,setup_slack_ns,0.016771
cymbal_ctp_eco2,synth_cells,15470
cymbal_ctp_eco2,timed_endpoints,32724
cymbal_ctp_eco2,wire_length_um,600046
cymbal_ctp_fast,bench_lookup_latency_max_cycles,8
cymbal_ctp_fast,bench_lost_frames,0
cymbal_ctp_fast,bench_port_rate_min_mbps,112543
cymbal_ctp_fast,bench_release_latency_max_cycles,5
cymbal_ctp_fast,cell_area_um2,5357.86
cymbal_ctp_fast,core_area_um2,80207.8
cymbal_ctp_fast,die_area_um2,80865.7
cymbal_ctp_fast,excepted_endpoints,11728
cymbal_ctp_fast,exceptions,9
cymbal_ctp_fast,hold_slack_ns,0.011794
cymbal_ctp_fast,max_delays_ns,10.853
cymbal_ctp_fast,period_ns,0.853
cymbal_ctp_fast,power_mw,236.7
cymbal_ctp_fast,setup_slack_ns,0.018223
cymbal_ctp_fast,synth_cells,16756
cymbal_ctp_fast,timed_endpoints,38476
cymbal_ctp_fast,wire_length_um,610816
