name,figure,value
bolson_hvx,bench_vectors_per_cycle,1
bolson_hvx,bench_virus_from_ns,3002.2
bolson_hvx,bench_virus_to_ns,5680.72
bolson_hvx,cell_area_um2,2109.22
bolson_hvx,core_area_um2,108821
bolson_hvx,die_area_um2,109042
bolson_hvx,excepted_endpoints,30
bolson_hvx,exceptions,15
bolson_hvx,hold_slack_ns,0.002921
bolson_hvx,max_delays_ns,15.68
bolson_hvx,period_ns,0.68
bolson_hvx,power_mw,597.01
bolson_hvx,setup_slack_ns,0.003168
bolson_hvx,synth_cells,5817
bolson_hvx,timed_endpoints,27029
bolson_hvx,vector_rate_gps,1.47059
bolson_hvx,wire_length_um,157618
bolson_hvx-eco,bench_vectors_per_cycle,1
bolson_hvx-eco,bench_virus_from_ns,3002.2
bolson_hvx-eco,bench_virus_to_ns,5680.72
bolson_hvx-eco,cell_area_um2,2109.22
bolson_hvx-eco,core_area_um2,108821
bolson_hvx-eco,die_area_um2,109042
bolson_hvx-eco,excepted_endpoints,30
bolson_hvx-eco,exceptions,15
bolson_hvx-eco,hold_slack_ns,0.002102
bolson_hvx-eco,max_delays_ns,15.68
bolson_hvx-eco,period_ns,0.68
bolson_hvx-eco,power_mw,610.072
bolson_hvx-eco,setup_slack_ns,0.004171
bolson_hvx-eco,synth_cells,5817
bolson_hvx-eco,timed_endpoints,27029
bolson_hvx-eco,vector_rate_gps,1.47059
bolson_hvx-eco,wire_length_um,157618
bolson_hvx-metal,bench_vectors_per_cycle,1
bolson_hvx-metal,bench_virus_from_ns,3002.2
bolson_hvx-metal,bench_virus_to_ns,5680.72
bolson_hvx-metal,cell_area_um2,2220.02
bolson_hvx-metal,core_area_um2,108821
bolson_hvx-metal,die_area_um2,109042
bolson_hvx-metal,excepted_endpoints,30
bolson_hvx-metal,exceptions,15
bolson_hvx-metal,hold_slack_ns,0.002009
bolson_hvx-metal,max_delays_ns,15.68
bolson_hvx-metal,period_ns,0.68
bolson_hvx-metal,power_mw,610.002
bolson_hvx-metal,setup_slack_ns,0.004121
bolson_hvx-metal,synth_cells,6309
bolson_hvx-metal,timed_endpoints,27029
bolson_hvx-metal,vector_rate_gps,1.47059
bolson_hvx-metal,wire_length_um,158091
bolson_hvx-spare,bench_vectors_per_cycle,1
bolson_hvx-spare,bench_virus_from_ns,3002.2
bolson_hvx-spare,bench_virus_to_ns,5680.72
bolson_hvx-spare,cell_area_um2,2220.02
bolson_hvx-spare,core_area_um2,108821
bolson_hvx-spare,die_area_um2,109042
bolson_hvx-spare,excepted_endpoints,30
bolson_hvx-spare,exceptions,15
bolson_hvx-spare,hold_slack_ns,0.002102
bolson_hvx-spare,max_delays_ns,15.68
bolson_hvx-spare,period_ns,0.68
bolson_hvx-spare,power_mw,610.15
bolson_hvx-spare,setup_slack_ns,0.004177
bolson_hvx-spare,synth_cells,5817
bolson_hvx-spare,timed_endpoints,27029
bolson_hvx-spare,vector_rate_gps,1.47059
bolson_hvx-spare,wire_length_um,158053
hvx_tile,bench_vectors_per_cycle,1
hvx_tile,bench_virus_from_ns,395.76
hvx_tile,bench_virus_to_ns,3110.32
hvx_tile,cell_area_um2,7230.32
hvx_tile,core_area_um2,9926.4
hvx_tile,die_area_um2,10353.6
hvx_tile,excepted_endpoints,1968
hvx_tile,exceptions,6
hvx_tile,hold_slack_ns,0.005244
hvx_tile,max_delays_ns,15
hvx_tile,period_ns,0.68
hvx_tile,power_mw,71.7075
hvx_tile,setup_slack_ns,0.002977
hvx_tile,synth_cells,38708
hvx_tile,timed_endpoints,32042
hvx_tile,vector_rate_gps,1.47059
hvx_tile,wire_length_um,362755
hvx_tile-eco,bench_vectors_per_cycle,1
hvx_tile-eco,bench_virus_from_ns,395.76
hvx_tile-eco,bench_virus_to_ns,3110.32
hvx_tile-eco,cell_area_um2,7362.78
hvx_tile-eco,core_area_um2,9926.4
hvx_tile-eco,die_area_um2,10353.6
hvx_tile-eco,excepted_endpoints,1968
hvx_tile-eco,exceptions,6
hvx_tile-eco,hold_slack_ns,0.005031
hvx_tile-eco,max_delays_ns,15
hvx_tile-eco,period_ns,0.68
hvx_tile-eco,power_mw,73.3395
hvx_tile-eco,setup_slack_ns,0.003549
hvx_tile-eco,synth_cells,39679
hvx_tile-eco,timed_endpoints,32042
hvx_tile-eco,vector_rate_gps,1.47059
hvx_tile-eco,wire_length_um,377992
hvx_tile-metal,bench_vectors_per_cycle,1
hvx_tile-metal,bench_virus_from_ns,395.76
hvx_tile-metal,bench_virus_to_ns,3110.32
hvx_tile-metal,cell_area_um2,7448.08
hvx_tile-metal,core_area_um2,9926.4
hvx_tile-metal,die_area_um2,10353.6
hvx_tile-metal,excepted_endpoints,1968
hvx_tile-metal,exceptions,6
hvx_tile-metal,hold_slack_ns,0.005171
hvx_tile-metal,max_delays_ns,15
hvx_tile-metal,period_ns,0.68
hvx_tile-metal,power_mw,73.3328
hvx_tile-metal,setup_slack_ns,0.003137
hvx_tile-metal,synth_cells,39493
hvx_tile-metal,timed_endpoints,32042
hvx_tile-metal,vector_rate_gps,1.47059
hvx_tile-metal,wire_length_um,378682
hvx_tile-spare,bench_vectors_per_cycle,1
hvx_tile-spare,bench_virus_from_ns,395.76
hvx_tile-spare,bench_virus_to_ns,3110.32
hvx_tile-spare,cell_area_um2,7448.08
hvx_tile-spare,core_area_um2,9926.4
hvx_tile-spare,die_area_um2,10353.6
hvx_tile-spare,excepted_endpoints,1968
hvx_tile-spare,exceptions,6
hvx_tile-spare,hold_slack_ns,0.005171
hvx_tile-spare,max_delays_ns,15
hvx_tile-spare,period_ns,0.68
hvx_tile-spare,power_mw,73.3489
hvx_tile-spare,setup_slack_ns,0.002439
hvx_tile-spare,synth_cells,39679
hvx_tile-spare,timed_endpoints,32042
hvx_tile-spare,vector_rate_gps,1.47059
hvx_tile-spare,wire_length_um,378510
