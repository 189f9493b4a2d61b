name,figure,value
epf,bench_latency_cycles,7
epf,bench_throughput,3.987
epf,bench_virus_end_ns,4283.2
epf,bench_virus_start_ns,727.2
epf,cell_area_um2,10042.1
epf,core_area_um2,62133.9
epf,die_area_um2,64351.7
epf,excepted_endpoints,4
epf,exceptions,6
epf,hold_slack_ns,0.01021
epf,max_delays_ns,0.889
epf,period_ns,0.889
epf,power_mw,98.8237
epf,setup_slack_ns,0.093153
epf,synth_cells,51211
epf,timed_endpoints,64144
epf,wire_length_um,787990
epf-block,bench_block_time_lane0,10
epf-block,bench_block_time_lane1,8
epf-block,bench_block_time_lane2,8
epf-block,bench_block_time_lane3,8
epf-block,bench_latency_cycles,7
epf-block,bench_throughput,3.987
epf-block,bench_virus_end_ns,4283.2
epf-block,bench_virus_start_ns,727.2
epf-block,cell_area_um2,10116.8
epf-block,core_area_um2,62133.9
epf-block,die_area_um2,64351.7
epf-block,excepted_endpoints,4
epf-block,exceptions,6
epf-block,hold_slack_ns,0.010242
epf-block,max_delays_ns,0.889
epf-block,period_ns,0.889
epf-block,power_mw,99.3748
epf-block,setup_slack_ns,0.039825
epf-block,synth_cells,51041
epf-block,timed_endpoints,64272
epf-block,wire_length_um,806040
epf-column,bench_block_time_lane0,10
epf-column,bench_block_time_lane1,8
epf-column,bench_block_time_lane2,8
epf-column,bench_block_time_lane3,8
epf-column,bench_latency_cycles,7
epf-column,bench_throughput,3.987
epf-column,bench_virus_end_ns,4283.2
epf-column,bench_virus_start_ns,727.2
epf-column,cell_area_um2,10342.5
epf-column,core_area_um2,62057.1
epf-column,die_area_um2,64273.3
epf-column,excepted_endpoints,4
epf-column,exceptions,6
epf-column,hold_slack_ns,0.012072
epf-column,max_delays_ns,0.889
epf-column,period_ns,0.889
epf-column,power_mw,100.448
epf-column,setup_slack_ns,0.080392
epf-column,synth_cells,51229
epf-column,timed_endpoints,64272
epf-column,wire_length_um,888829
epf-g125,bench_block_time_lane0,10
epf-g125,bench_block_time_lane1,8
epf-g125,bench_block_time_lane2,8
epf-g125,bench_block_time_lane3,8
epf-g125,bench_latency_cycles,7
epf-g125,bench_throughput,3.987
epf-g125,bench_virus_end_ns,3854.4
epf-g125,bench_virus_start_ns,654.4
epf-g125,cell_area_um2,10089
epf-g125,core_area_um2,62133.9
epf-g125,die_area_um2,64351.7
epf-g125,excepted_endpoints,4
epf-g125,exceptions,6
epf-g125,hold_slack_ns,0.007737
epf-g125,max_delays_ns,0.8
epf-g125,period_ns,0.8
epf-g125,power_mw,111.362
epf-g125,setup_slack_ns,0.052692
epf-g125,synth_cells,50980
epf-g125,timed_endpoints,64272
epf-g125,wire_length_um,862744
epf-ir,bench_latency_cycles,7
epf-ir,bench_throughput,3.987
epf-ir,bench_virus_end_ns,4283.2
epf-ir,bench_virus_start_ns,727.2
epf-ir,cell_area_um2,10042.1
epf-ir,core_area_um2,62133.9
epf-ir,die_area_um2,64351.7
epf-ir,excepted_endpoints,4
epf-ir,exceptions,6
epf-ir,hold_slack_ns,0.01017
epf-ir,max_delays_ns,0.889
epf-ir,period_ns,0.889
epf-ir,power_mw,98.8211
epf-ir,setup_slack_ns,0.093153
epf-ir,synth_cells,51211
epf-ir,timed_endpoints,64144
epf-ir,wire_length_um,787999
epf-metal,bench_block_time_lane0,10
epf-metal,bench_block_time_lane1,8
epf-metal,bench_block_time_lane2,8
epf-metal,bench_block_time_lane3,8
epf-metal,bench_latency_cycles,7
epf-metal,bench_throughput,3.987
epf-metal,bench_virus_end_ns,4283.2
epf-metal,bench_virus_start_ns,727.2
epf-metal,cell_area_um2,10351.2
epf-metal,core_area_um2,62133.9
epf-metal,die_area_um2,64351.7
epf-metal,excepted_endpoints,4
epf-metal,exceptions,6
epf-metal,hold_slack_ns,0.01023
epf-metal,max_delays_ns,0.889
epf-metal,period_ns,0.889
epf-metal,power_mw,99.5081
epf-metal,setup_slack_ns,0.039546
epf-metal,synth_cells,51229
epf-metal,timed_endpoints,64272
epf-metal,wire_length_um,808215
epf-recover,bench_block_time_lane0,10
epf-recover,bench_block_time_lane1,8
epf-recover,bench_block_time_lane2,8
epf-recover,bench_block_time_lane3,8
epf-recover,bench_latency_cycles,7
epf-recover,bench_throughput,3.987
epf-recover,bench_virus_end_ns,4283.2
epf-recover,bench_virus_start_ns,727.2
epf-recover,cell_area_um2,10207.8
epf-recover,core_area_um2,62133.9
epf-recover,die_area_um2,64351.7
epf-recover,excepted_endpoints,4
epf-recover,exceptions,6
epf-recover,hold_slack_ns,0.006476
epf-recover,max_delays_ns,0.889
epf-recover,period_ns,0.889
epf-recover,power_mw,99.3587
epf-recover,setup_slack_ns,0.043221
epf-recover,synth_cells,51229
epf-recover,timed_endpoints,64272
epf-recover,wire_length_um,808914
epf-spare,bench_block_time_lane0,10
epf-spare,bench_block_time_lane1,8
epf-spare,bench_block_time_lane2,8
epf-spare,bench_block_time_lane3,8
epf-spare,bench_latency_cycles,7
epf-spare,bench_throughput,3.987
epf-spare,bench_virus_end_ns,4283.2
epf-spare,bench_virus_start_ns,727.2
epf-spare,cell_area_um2,10351.2
epf-spare,core_area_um2,62133.9
epf-spare,die_area_um2,64351.7
epf-spare,excepted_endpoints,4
epf-spare,exceptions,6
epf-spare,hold_slack_ns,0.01023
epf-spare,max_delays_ns,0.889
epf-spare,period_ns,0.889
epf-spare,power_mw,99.3851
epf-spare,setup_slack_ns,0.039709
epf-spare,synth_cells,51041
epf-spare,timed_endpoints,64272
epf-spare,wire_length_um,807295
