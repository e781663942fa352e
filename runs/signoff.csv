name,figure,value
modulation_engine,bench_dds_msps,140.017
modulation_engine,bench_sdm_msps,35.004
modulation_engine,bench_window_end_ns,96181.3
modulation_engine,bench_window_start_ns,53329.3
modulation_engine,cell_area_um2,738766
modulation_engine,core_area_um2,1.67161e+06
modulation_engine,die_area_um2,1.72836e+06
modulation_engine,excepted_endpoints,262
modulation_engine,exceptions,13
modulation_engine,hold_slack_ns,0.031419
modulation_engine,max_delays_ns,27.142
modulation_engine,period_ns,7.142
modulation_engine,power_mw,56.1776
modulation_engine,setup_slack_ns,0.130643
modulation_engine,synth_cells,44396
modulation_engine,timed_endpoints,26296
modulation_engine,wire_length_um,1.81543e+06
