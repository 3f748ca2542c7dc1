name,figure,value
acq_channel,bench_pass_cycles,31317
acq_channel,cell_area_um2,386569
acq_channel,core_area_um2,1.4197e+06
acq_channel,die_area_um2,1.44018e+06
acq_channel,excepted_endpoints,980
acq_channel,exceptions,7
acq_channel,hold_slack_ns,0.076213
acq_channel,max_delays_ns,4.8875
acq_channel,period_ns,9.775
acq_channel,power_mw,17.726
acq_channel,setup_slack_ns,0.958623
acq_channel,synth_cells,20566
acq_channel,timed_endpoints,14195
acq_channel,wire_length_um,937911
acq_channel_eco,bench_pass_cycles,31317
acq_channel_eco,cell_area_um2,388236
acq_channel_eco,core_area_um2,1.4197e+06
acq_channel_eco,die_area_um2,1.44018e+06
acq_channel_eco,excepted_endpoints,980
acq_channel_eco,exceptions,7
acq_channel_eco,hold_slack_ns,0.049984
acq_channel_eco,max_delays_ns,4.8875
acq_channel_eco,period_ns,9.775
acq_channel_eco,power_mw,18.0451
acq_channel_eco,setup_slack_ns,1.25226
acq_channel_eco,synth_cells,20566
acq_channel_eco,timed_endpoints,14195
acq_channel_eco,wire_length_um,950191
acq_engine,bench_pass_cycles,31317
acq_engine,cell_area_um2,341234
acq_engine,core_area_um2,7.62158e+06
acq_engine,die_area_um2,7.742e+06
acq_engine,excepted_endpoints,2628
acq_engine,exceptions,11
acq_engine,hold_slack_ns,0.06081
acq_engine,max_delays_ns,9.775
acq_engine,period_ns,9.775
acq_engine,power_mw,88.9175
acq_engine,setup_slack_ns,0.687848
acq_engine,synth_cells,13253
acq_engine,timed_endpoints,17432
acq_engine,wire_length_um,1.42837e+06
acq_engine_eco,bench_pass_cycles,31317
acq_engine_eco,cell_area_um2,340559
acq_engine_eco,core_area_um2,7.62158e+06
acq_engine_eco,die_area_um2,7.742e+06
acq_engine_eco,excepted_endpoints,2650
acq_engine_eco,exceptions,11
acq_engine_eco,hold_slack_ns,0.049488
acq_engine_eco,max_delays_ns,9.775
acq_engine_eco,period_ns,9.775
acq_engine_eco,power_mw,90.4529
acq_engine_eco,setup_slack_ns,1.53758
acq_engine_eco,synth_cells,13253
acq_engine_eco,timed_endpoints,17443
acq_engine_eco,wire_length_um,1.42794e+06
