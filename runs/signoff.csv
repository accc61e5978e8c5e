name,figure,value
marquee_ios,bench_command_interval_cycles,4
marquee_ios,bench_cycles,16594
marquee_ios,bench_saturation_end_ns,89776
marquee_ios,bench_saturation_start_ns,55736
marquee_ios,cell_area_um2,1.24448e+06
marquee_ios,core_area_um2,5.01123e+06
marquee_ios,die_area_um2,5.20442e+06
marquee_ios,excepted_endpoints,5426
marquee_ios,exceptions,14
marquee_ios,hold_slack_ns,0.033068
marquee_ios,max_delays_ns,48.51
marquee_ios,period_ns,8.51
marquee_ios,power_mw,73.6181
marquee_ios,setup_slack_ns,0.108682
marquee_ios,synth_cells,54420
marquee_ios,timed_endpoints,47413
marquee_ios,wire_length_um,5.54379e+06
