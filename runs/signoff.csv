name,figure,value
gcr,bench_cycles_per_sample,8
gcr,bench_output_delay_cycles,523
gcr,bench_update_cycles,52820
gcr,cell_area_um2,2.15603e+06
gcr,core_area_um2,4.63708e+06
gcr,die_area_um2,4.73185e+06
gcr,excepted_endpoints,39710
gcr,exceptions,22
gcr,hold_slack_ns,0.092725
gcr,max_delays_ns,9.259
gcr,period_ns,9.259
gcr,power_mw,67.9631
gcr,setup_slack_ns,0.878376
gcr,synth_cells,87854
gcr,timed_endpoints,121403
gcr,wire_length_um,6.329e+06
gcr16,bench_cycles_per_sample,8
gcr16,bench_output_delay_cycles,523
gcr16,bench_update_cycles,49502
gcr16,cell_area_um2,1.05486e+06
gcr16,core_area_um2,2.89402e+06
gcr16,die_area_um2,2.97479e+06
gcr16,excepted_endpoints,18310
gcr16,exceptions,22
gcr16,hold_slack_ns,0.087866
gcr16,max_delays_ns,9.259
gcr16,period_ns,9.259
gcr16,power_mw,32.1886
gcr16,setup_slack_ns,0.715608
gcr16,synth_cells,43954
gcr16,timed_endpoints,57007
gcr16,wire_length_um,3.56789e+06
gcr_eco,bench_cycles_per_sample,8
gcr_eco,bench_output_delay_cycles,523
gcr_eco,bench_update_cycles,52820
gcr_eco,cell_area_um2,2.15603e+06
gcr_eco,core_area_um2,4.63708e+06
gcr_eco,die_area_um2,4.73185e+06
gcr_eco,excepted_endpoints,39712
gcr_eco,exceptions,22
gcr_eco,hold_slack_ns,0.092725
gcr_eco,max_delays_ns,9.259
gcr_eco,period_ns,9.259
gcr_eco,power_mw,67.9643
gcr_eco,setup_slack_ns,0.878376
gcr_eco,synth_cells,87869
gcr_eco,timed_endpoints,121407
gcr_eco,wire_length_um,6.33011e+06
gcr_fast,bench_cycles_per_sample,8
gcr_fast,bench_output_delay_cycles,523
gcr_fast,bench_update_cycles,52820
gcr_fast,cell_area_um2,2.01796e+06
gcr_fast,core_area_um2,4.63708e+06
gcr_fast,die_area_um2,4.73185e+06
gcr_fast,excepted_endpoints,36840
gcr_fast,exceptions,22
gcr_fast,hold_slack_ns,0.078553
gcr_fast,max_delays_ns,8.474
gcr_fast,period_ns,8.474
gcr_fast,power_mw,70.1959
gcr_fast,setup_slack_ns,0.363213
gcr_fast,synth_cells,84595
gcr_fast,timed_endpoints,112739
gcr_fast,wire_length_um,5.83391e+06
gcr_lp,bench_cycles_per_sample,8
gcr_lp,bench_output_delay_cycles,523
gcr_lp,bench_update_cycles,52820
gcr_lp,cell_area_um2,2.00084e+06
gcr_lp,core_area_um2,4.63708e+06
gcr_lp,die_area_um2,4.73185e+06
gcr_lp,excepted_endpoints,36830
gcr_lp,exceptions,22
gcr_lp,hold_slack_ns,0.079797
gcr_lp,max_delays_ns,9.259
gcr_lp,period_ns,9.259
gcr_lp,power_mw,64.0847
gcr_lp,setup_slack_ns,0.80193
gcr_lp,synth_cells,84140
gcr_lp,timed_endpoints,112709
gcr_lp,wire_length_um,5.84405e+06
