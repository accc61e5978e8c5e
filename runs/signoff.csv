name,figure,value
marquee_ios,bench_back_to_back_commands,6
marquee_ios,bench_command_interval_cycles,3.99
marquee_ios,bench_cycles,16528
marquee_ios,bench_mixed_descriptors_per_cycle,1
marquee_ios,bench_saturation_end_ns,89827
marquee_ios,bench_saturation_start_ns,55787
marquee_ios,cell_area_um2,1.4016e+06
marquee_ios,core_area_um2,5.01123e+06
marquee_ios,die_area_um2,5.20442e+06
marquee_ios,excepted_endpoints,5574
marquee_ios,exceptions,14
marquee_ios,hold_slack_ns,0.019882
marquee_ios,max_delays_ns,48.51
marquee_ios,period_ns,8.51
marquee_ios,power_mw,77.5121
marquee_ios,setup_slack_ns,0.035937
marquee_ios,synth_cells,102732
marquee_ios,timed_endpoints,51389
marquee_ios,wire_length_um,6.49217e+06
