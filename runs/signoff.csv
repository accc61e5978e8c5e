name,figure,value
marquee_ios,bench_back_to_back_commands,6
marquee_ios,bench_command_interval_cycles,3.99
marquee_ios,bench_cycles,16495
marquee_ios,bench_mixed_descriptors_per_cycle,0.997
marquee_ios,bench_saturation_end_ns,89827
marquee_ios,bench_saturation_start_ns,55787
marquee_ios,cell_area_um2,1.35094e+06
marquee_ios,core_area_um2,5.01123e+06
marquee_ios,die_area_um2,5.20442e+06
marquee_ios,excepted_endpoints,5530
marquee_ios,exceptions,14
marquee_ios,hold_slack_ns,0.020198
marquee_ios,max_delays_ns,48.51
marquee_ios,period_ns,8.51
marquee_ios,power_mw,76.5847
marquee_ios,setup_slack_ns,0.005606
marquee_ios,synth_cells,58588
marquee_ios,timed_endpoints,50677
marquee_ios,wire_length_um,6.06613e+06
