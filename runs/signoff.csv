name,figure,value
garfish_chan,bench_capture_cycles,792
garfish_chan,bench_pulse_interval_cycles,1958
garfish_chan,bench_transform_cycles,584
garfish_chan,cell_area_um2,418682
garfish_chan,core_area_um2,930823
garfish_chan,die_area_um2,930823
garfish_chan,excepted_endpoints,2814
garfish_chan,exceptions,16
garfish_chan,hold_slack_ns,0.019058
garfish_chan,max_delays_ns,21.9
garfish_chan,period_ns,6.45
garfish_chan,power_mw,17.2688
garfish_chan,setup_slack_ns,0.199495
garfish_chan,synth_cells,22816
garfish_chan,timed_endpoints,18552
garfish_chan,wire_length_um,1.34097e+06
garfish_top,bench_capture_cycles,792
garfish_top,bench_pulse_interval_cycles,1958
garfish_top,bench_transform_cycles,584
garfish_top,cell_area_um2,353244
garfish_top,core_area_um2,4.93652e+06
garfish_top,die_area_um2,8.49722e+06
garfish_top,excepted_endpoints,2664
garfish_top,exceptions,17
garfish_top,hold_slack_ns,0.094758
garfish_top,max_delays_ns,66.45
garfish_top,period_ns,6.45
garfish_top,power_mw,98.446
garfish_top,setup_slack_ns,0.141343
garfish_top,synth_cells,15832
garfish_top,timed_endpoints,17941
garfish_top,wire_length_um,1.24422e+06
