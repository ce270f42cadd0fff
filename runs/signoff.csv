name,figure,value
garfish_chan,bench_capture_cycles,792
garfish_chan,bench_pulse_interval_cycles,1958
garfish_chan,bench_transform_cycles,584
garfish_chan,cell_area_um2,414529
garfish_chan,core_area_um2,931195
garfish_chan,die_area_um2,931195
garfish_chan,excepted_endpoints,2814
garfish_chan,exceptions,16
garfish_chan,hold_slack_ns,0.082261
garfish_chan,max_delays_ns,21.9
garfish_chan,period_ns,6.45
garfish_chan,power_mw,17.1352
garfish_chan,setup_slack_ns,0.248733
garfish_chan,synth_cells,22677
garfish_chan,timed_endpoints,18552
garfish_chan,wire_length_um,1.31851e+06
garfish_top,bench_capture_cycles,792
garfish_top,bench_pulse_interval_cycles,1958
garfish_top,bench_transform_cycles,584
garfish_top,cell_area_um2,345404
garfish_top,core_area_um2,4.98423e+06
garfish_top,die_area_um2,8.55562e+06
garfish_top,excepted_endpoints,2660
garfish_top,exceptions,17
garfish_top,hold_slack_ns,0.07828
garfish_top,max_delays_ns,66.45
garfish_top,period_ns,6.45
garfish_top,power_mw,97.499
garfish_top,setup_slack_ns,0.298052
garfish_top,synth_cells,15772
garfish_top,timed_endpoints,17939
garfish_top,wire_length_um,1.17122e+06
