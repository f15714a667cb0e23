name,figure,value
dot_engine,bench_cycles,8193
dot_engine,bench_output_packets,20
dot_engine,bench_sample_interval_cycles,384
dot_engine,bench_sample_interval_n32_cycles,512
dot_engine,cell_area_um2,6500.48
dot_engine,core_area_um2,79403.6
dot_engine,die_area_um2,80090.6
dot_engine,excepted_endpoints,80
dot_engine,exceptions,3
dot_engine,hold_slack_ns,0.004472
dot_engine,multicycles,3
dot_engine,period_ns,0.889
dot_engine,power_mw,224.513
dot_engine,setup_slack_ns,0.014956
dot_engine,synth_cells,33218
dot_engine,timed_endpoints,53686
dot_engine,wire_length_um,498776
dot_tile,bench_cycles,8193
dot_tile,bench_output_packets,20
dot_tile,bench_sample_interval_cycles,384
dot_tile,bench_sample_interval_n32_cycles,512
dot_tile,cell_area_um2,4054.73
dot_tile,core_area_um2,6466.52
dot_tile,die_area_um2,6665.98
dot_tile,excepted_endpoints,0
dot_tile,exceptions,1
dot_tile,hold_slack_ns,0.006333
dot_tile,period_ns,0.889
dot_tile,power_mw,16.6196
dot_tile,setup_slack_ns,0.04793
dot_tile,synth_cells,27486
dot_tile,timed_endpoints,16878
dot_tile,wire_length_um,119178
