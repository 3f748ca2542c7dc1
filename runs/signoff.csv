name,figure,value
acq_channel,bench_pass_cycles,31317
acq_channel,cell_area_um2,395396
acq_channel,core_area_um2,1.4197e+06
acq_channel,die_area_um2,1.44018e+06
acq_channel,excepted_endpoints,984
acq_channel,exceptions,7
acq_channel,hold_slack_ns,0.057656
acq_channel,max_delays_ns,4.8875
acq_channel,period_ns,9.775
acq_channel,power_mw,18.6398
acq_channel,setup_slack_ns,0.980481
acq_channel,synth_cells,20762
acq_channel,timed_endpoints,14305
acq_channel,wire_length_um,954519
acq_channel_eco,bench_pass_cycles,31317
acq_channel_eco,cell_area_um2,396668
acq_channel_eco,core_area_um2,1.4197e+06
acq_channel_eco,die_area_um2,1.44018e+06
acq_channel_eco,excepted_endpoints,984
acq_channel_eco,exceptions,7
acq_channel_eco,hold_slack_ns,0.050823
acq_channel_eco,max_delays_ns,4.8875
acq_channel_eco,period_ns,9.775
acq_channel_eco,power_mw,18.9856
acq_channel_eco,setup_slack_ns,1.22828
acq_channel_eco,synth_cells,20762
acq_channel_eco,timed_endpoints,14305
acq_channel_eco,wire_length_um,964206
acq_engine,bench_pass_cycles,31317
acq_engine,cell_area_um2,356882
acq_engine,core_area_um2,7.62158e+06
acq_engine,die_area_um2,7.742e+06
acq_engine,excepted_endpoints,2886
acq_engine,exceptions,11
acq_engine,hold_slack_ns,0.065899
acq_engine,max_delays_ns,9.775
acq_engine,period_ns,9.775
acq_engine,power_mw,93.4939
acq_engine,setup_slack_ns,0.443285
acq_engine,synth_cells,13244
acq_engine,timed_endpoints,17733
acq_engine,wire_length_um,1.44862e+06
acq_engine_eco,bench_pass_cycles,31317
acq_engine_eco,cell_area_um2,357704
acq_engine_eco,core_area_um2,7.62158e+06
acq_engine_eco,die_area_um2,7.742e+06
acq_engine_eco,excepted_endpoints,2896
acq_engine_eco,exceptions,11
acq_engine_eco,hold_slack_ns,0.051173
acq_engine_eco,max_delays_ns,9.775
acq_engine_eco,period_ns,9.775
acq_engine_eco,power_mw,95.1292
acq_engine_eco,setup_slack_ns,1.19764
acq_engine_eco,synth_cells,13244
acq_engine_eco,timed_endpoints,17738
acq_engine_eco,wire_length_um,1.45299e+06
acq_engine_fix,bench_pass_cycles,31317
acq_engine_fix,cell_area_um2,357704
acq_engine_fix,core_area_um2,7.62158e+06
acq_engine_fix,die_area_um2,7.742e+06
acq_engine_fix,excepted_endpoints,2900
acq_engine_fix,exceptions,11
acq_engine_fix,hold_slack_ns,0.051173
acq_engine_fix,max_delays_ns,9.775
acq_engine_fix,period_ns,9.775
acq_engine_fix,power_mw,95.1367
acq_engine_fix,setup_slack_ns,1.13209
acq_engine_fix,synth_cells,13251
acq_engine_fix,timed_endpoints,17752
acq_engine_fix,wire_length_um,1.46216e+06
