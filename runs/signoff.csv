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
garfish_chan_eco,bench_capture_cycles,792
garfish_chan_eco,bench_pulse_interval_cycles,1959
garfish_chan_eco,bench_transform_cycles,584
garfish_chan_eco,cell_area_um2,419981
garfish_chan_eco,core_area_um2,930823
garfish_chan_eco,die_area_um2,930823
garfish_chan_eco,excepted_endpoints,2852
garfish_chan_eco,exceptions,16
garfish_chan_eco,hold_slack_ns,0.01906
garfish_chan_eco,max_delays_ns,21.9
garfish_chan_eco,period_ns,6.45
garfish_chan_eco,power_mw,12.0413
garfish_chan_eco,setup_slack_ns,0.199208
garfish_chan_eco,synth_cells,22867
garfish_chan_eco,timed_endpoints,18650
garfish_chan_eco,wire_length_um,1.35198e+06
garfish_chan_power,bench_capture_cycles,792
garfish_chan_power,bench_pulse_interval_cycles,1959
garfish_chan_power,bench_transform_cycles,584
garfish_chan_power,cell_area_um2,431842
garfish_chan_power,core_area_um2,929593
garfish_chan_power,die_area_um2,929593
garfish_chan_power,excepted_endpoints,2904
garfish_chan_power,exceptions,16
garfish_chan_power,hold_slack_ns,0.061838
garfish_chan_power,max_delays_ns,21.9
garfish_chan_power,period_ns,6.45
garfish_chan_power,power_mw,21.9065
garfish_chan_power,setup_slack_ns,0.067517
garfish_chan_power,synth_cells,22419
garfish_chan_power,timed_endpoints,18789
garfish_chan_power,wire_length_um,1.47889e+06
garfish_chan_spare,bench_capture_cycles,792
garfish_chan_spare,bench_pulse_interval_cycles,1959
garfish_chan_spare,bench_transform_cycles,584
garfish_chan_spare,cell_area_um2,436427
garfish_chan_spare,core_area_um2,929593
garfish_chan_spare,die_area_um2,929593
garfish_chan_spare,excepted_endpoints,2904
garfish_chan_spare,exceptions,16
garfish_chan_spare,hold_slack_ns,0.048164
garfish_chan_spare,max_delays_ns,21.9
garfish_chan_spare,period_ns,6.45
garfish_chan_spare,power_mw,21.9669
garfish_chan_spare,setup_slack_ns,0.051095
garfish_chan_spare,synth_cells,22419
garfish_chan_spare,timed_endpoints,18789
garfish_chan_spare,wire_length_um,1.45733e+06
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
garfish_top_eco,bench_capture_cycles,792
garfish_top_eco,bench_pulse_interval_cycles,1959
garfish_top_eco,bench_transform_cycles,584
garfish_top_eco,cell_area_um2,354681
garfish_top_eco,core_area_um2,4.93652e+06
garfish_top_eco,die_area_um2,8.49722e+06
garfish_top_eco,excepted_endpoints,2702
garfish_top_eco,exceptions,17
garfish_top_eco,hold_slack_ns,0.094744
garfish_top_eco,max_delays_ns,66.45
garfish_top_eco,period_ns,6.45
garfish_top_eco,power_mw,67.3306
garfish_top_eco,setup_slack_ns,0.141343
garfish_top_eco,synth_cells,15839
garfish_top_eco,timed_endpoints,18039
garfish_top_eco,wire_length_um,1.25416e+06
garfish_top_power,bench_capture_cycles,792
garfish_top_power,bench_pulse_interval_cycles,1959
garfish_top_power,bench_transform_cycles,584
garfish_top_power,cell_area_um2,356479
garfish_top_power,core_area_um2,4.93652e+06
garfish_top_power,die_area_um2,8.49722e+06
garfish_top_power,excepted_endpoints,2700
garfish_top_power,exceptions,17
garfish_top_power,hold_slack_ns,0.057054
garfish_top_power,max_delays_ns,66.45
garfish_top_power,period_ns,6.45
garfish_top_power,power_mw,105.741
garfish_top_power,setup_slack_ns,0.271372
garfish_top_power,synth_cells,15725
garfish_top_power,timed_endpoints,18049
garfish_top_power,wire_length_um,1.28055e+06
garfish_top_spare,bench_capture_cycles,792
garfish_top_spare,bench_pulse_interval_cycles,1959
garfish_top_spare,bench_transform_cycles,584
garfish_top_spare,cell_area_um2,378377
garfish_top_spare,core_area_um2,4.93652e+06
garfish_top_spare,die_area_um2,8.49722e+06
garfish_top_spare,excepted_endpoints,2734
garfish_top_spare,exceptions,18
garfish_top_spare,hold_slack_ns,0.049226
garfish_top_spare,max_delays_ns,69.45
garfish_top_spare,period_ns,6.45
garfish_top_spare,power_mw,106.131
garfish_top_spare,setup_slack_ns,0.313645
garfish_top_spare,synth_cells,15687
garfish_top_spare,timed_endpoints,18113
garfish_top_spare,wire_length_um,1.30731e+06
