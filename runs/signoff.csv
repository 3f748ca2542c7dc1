name,figure,value
acq_channel,bench_pass_cycles,31317
acq_channel,cell_area_um2,391818
acq_channel,core_area_um2,1.4197e+06
acq_channel,die_area_um2,1.44018e+06
acq_channel,excepted_endpoints,980
acq_channel,exceptions,7
acq_channel,hold_slack_ns,0.082907
acq_channel,max_delays_ns,4.8875
acq_channel,period_ns,9.775
acq_channel,power_mw,18.3411
acq_channel,setup_slack_ns,1.23819
acq_channel,synth_cells,20566
acq_channel,timed_endpoints,14291
acq_channel,wire_length_um,954614
acq_channel_eco,bench_pass_cycles,31317
acq_channel_eco,cell_area_um2,393574
acq_channel_eco,core_area_um2,1.4197e+06
acq_channel_eco,die_area_um2,1.44018e+06
acq_channel_eco,excepted_endpoints,980
acq_channel_eco,exceptions,7
acq_channel_eco,hold_slack_ns,0.047125
acq_channel_eco,max_delays_ns,4.8875
acq_channel_eco,period_ns,9.775
acq_channel_eco,power_mw,18.6793
acq_channel_eco,setup_slack_ns,1.38856
acq_channel_eco,synth_cells,20566
acq_channel_eco,timed_endpoints,14291
acq_channel_eco,wire_length_um,962003
acq_engine,bench_pass_cycles,31317
acq_engine,cell_area_um2,352531
acq_engine,core_area_um2,7.62158e+06
acq_engine,die_area_um2,7.742e+06
acq_engine,excepted_endpoints,2894
acq_engine,exceptions,11
acq_engine,hold_slack_ns,0.015105
acq_engine,max_delays_ns,9.775
acq_engine,period_ns,9.775
acq_engine,power_mw,92.0437
acq_engine,setup_slack_ns,0.877183
acq_engine,synth_cells,13099
acq_engine,timed_endpoints,17717
acq_engine,wire_length_um,1.46332e+06
acq_engine_eco,bench_pass_cycles,31317
acq_engine_eco,cell_area_um2,354684
acq_engine_eco,core_area_um2,7.62158e+06
acq_engine_eco,die_area_um2,7.742e+06
acq_engine_eco,excepted_endpoints,2902
acq_engine_eco,exceptions,11
acq_engine_eco,hold_slack_ns,0.049338
acq_engine_eco,max_delays_ns,9.775
acq_engine_eco,period_ns,9.775
acq_engine_eco,power_mw,93.6272
acq_engine_eco,setup_slack_ns,1.46897
acq_engine_eco,synth_cells,13099
acq_engine_eco,timed_endpoints,17721
acq_engine_eco,wire_length_um,1.46498e+06
acq_engine_fix,bench_pass_cycles,31317
acq_engine_fix,cell_area_um2,354684
acq_engine_fix,core_area_um2,7.62158e+06
acq_engine_fix,die_area_um2,7.742e+06
acq_engine_fix,excepted_endpoints,2906
acq_engine_fix,exceptions,11
acq_engine_fix,hold_slack_ns,0.041096
acq_engine_fix,max_delays_ns,9.775
acq_engine_fix,period_ns,9.775
acq_engine_fix,power_mw,93.634
acq_engine_fix,setup_slack_ns,1.46897
acq_engine_fix,synth_cells,13112
acq_engine_fix,timed_endpoints,17735
acq_engine_fix,wire_length_um,1.47274e+06
