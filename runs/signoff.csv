name,figure,value
modulation_engine,bench_dds_msps,140.017
modulation_engine,bench_sdm_msps,35.004
modulation_engine,bench_window_end_ns,96181.3
modulation_engine,bench_window_start_ns,53329.3
modulation_engine,cell_area_um2,766016
modulation_engine,core_area_um2,1.67161e+06
modulation_engine,die_area_um2,1.72836e+06
modulation_engine,excepted_endpoints,265
modulation_engine,exceptions,13
modulation_engine,hold_slack_ns,0.040908
modulation_engine,max_delays_ns,27.142
modulation_engine,period_ns,7.142
modulation_engine,power_mw,58.4054
modulation_engine,setup_slack_ns,0.276087
modulation_engine,synth_cells,45351
modulation_engine,timed_endpoints,25296
modulation_engine,wire_length_um,1.89817e+06
modulation_engine-error_flag,bench_dds_msps,140.017
modulation_engine-error_flag,bench_sdm_msps,35.004
modulation_engine-error_flag,bench_window_end_ns,96181.3
modulation_engine-error_flag,bench_window_start_ns,53329.3
modulation_engine-error_flag,cell_area_um2,765328
modulation_engine-error_flag,core_area_um2,1.67161e+06
modulation_engine-error_flag,die_area_um2,1.72836e+06
modulation_engine-error_flag,excepted_endpoints,264
modulation_engine-error_flag,exceptions,13
modulation_engine-error_flag,hold_slack_ns,0.033805
modulation_engine-error_flag,max_delays_ns,27.142
modulation_engine-error_flag,period_ns,7.142
modulation_engine-error_flag,power_mw,59.7807
modulation_engine-error_flag,setup_slack_ns,0.301982
modulation_engine-error_flag,synth_cells,44396
modulation_engine-error_flag,timed_endpoints,26301
modulation_engine-error_flag,wire_length_um,1.90377e+06
