name,figure,value
ddc_asap7,bench_band_latency_spread_cycles,0
ddc_asap7,bench_outputs_per_band_per_cycle,0.25
ddc_asap7,bench_workload_window_end_ns,2208
ddc_asap7,bench_workload_window_start_ns,160
ddc_asap7,cell_area_um2,9658.62
ddc_asap7,core_area_um2,15494.5
ddc_asap7,die_area_um2,16070.7
ddc_asap7,excepted_endpoints,0
ddc_asap7,exceptions,2
ddc_asap7,hold_slack_ns,0.016552
ddc_asap7,period_ns,1
ddc_asap7,power_mw,28.2412
ddc_asap7,setup_slack_ns,0.038491
ddc_asap7,synth_cells,59059
ddc_asap7,timed_endpoints,41262
ddc_asap7,wire_length_um,200155
ddc_asap7_eco_sat_count,bench_band_latency_spread_cycles,0
ddc_asap7_eco_sat_count,bench_outputs_per_band_per_cycle,0.25
ddc_asap7_eco_sat_count,bench_workload_window_end_ns,2208
ddc_asap7_eco_sat_count,bench_workload_window_start_ns,160
ddc_asap7_eco_sat_count,cell_area_um2,9665.02
ddc_asap7_eco_sat_count,core_area_um2,15494.5
ddc_asap7_eco_sat_count,die_area_um2,16070.7
ddc_asap7_eco_sat_count,excepted_endpoints,0
ddc_asap7_eco_sat_count,exceptions,2
ddc_asap7_eco_sat_count,hold_slack_ns,0.010197
ddc_asap7_eco_sat_count,period_ns,1
ddc_asap7_eco_sat_count,power_mw,28.2703
ddc_asap7_eco_sat_count,setup_slack_ns,0.037311
ddc_asap7_eco_sat_count,synth_cells,58629
ddc_asap7_eco_sat_count,timed_endpoints,41066
ddc_asap7_eco_sat_count,wire_length_um,203284
ddc_sg13g2,bench_band_latency_spread_cycles,0
ddc_sg13g2,bench_outputs_per_band_per_cycle,0.25
ddc_sg13g2,bench_workload_window_end_ns,13301
ddc_sg13g2,bench_workload_window_start_ns,964
ddc_sg13g2,cell_area_um2,1.28576e+06
ddc_sg13g2,core_area_um2,1.99887e+06
ddc_sg13g2,die_area_um2,2.02198e+06
ddc_sg13g2,excepted_endpoints,0
ddc_sg13g2,exceptions,2
ddc_sg13g2,hold_slack_ns,0.093692
ddc_sg13g2,period_ns,6.024
ddc_sg13g2,power_mw,137.501
ddc_sg13g2,setup_slack_ns,0.205305
ddc_sg13g2,synth_cells,130621
ddc_sg13g2,timed_endpoints,41138
ddc_sg13g2,wire_length_um,2.68732e+06
ddc_sg13g2_eco_sat_count,bench_band_latency_spread_cycles,0
ddc_sg13g2_eco_sat_count,bench_outputs_per_band_per_cycle,0.25
ddc_sg13g2_eco_sat_count,bench_workload_window_end_ns,13301
ddc_sg13g2_eco_sat_count,bench_workload_window_start_ns,964
ddc_sg13g2_eco_sat_count,cell_area_um2,1.28629e+06
ddc_sg13g2_eco_sat_count,core_area_um2,1.99887e+06
ddc_sg13g2_eco_sat_count,die_area_um2,2.02198e+06
ddc_sg13g2_eco_sat_count,excepted_endpoints,0
ddc_sg13g2_eco_sat_count,exceptions,2
ddc_sg13g2_eco_sat_count,hold_slack_ns,0.095247
ddc_sg13g2_eco_sat_count,period_ns,6.024
ddc_sg13g2_eco_sat_count,power_mw,137.336
ddc_sg13g2_eco_sat_count,setup_slack_ns,0.131096
ddc_sg13g2_eco_sat_count,synth_cells,131179
ddc_sg13g2_eco_sat_count,timed_endpoints,40942
ddc_sg13g2_eco_sat_count,wire_length_um,2.70199e+06
