name,figure,value
gcr,bench_cycles_per_sample,8
gcr,bench_output_delay_cycles,523
gcr,bench_update_cycles,52857
gcr,cell_area_um2,2.25871e+06
gcr,core_area_um2,4.63708e+06
gcr,die_area_um2,4.73185e+06
gcr,excepted_endpoints,40136
gcr,exceptions,22
gcr,hold_slack_ns,0.077334
gcr,max_delays_ns,9.259
gcr,period_ns,9.259
gcr,power_mw,66.6612
gcr,setup_slack_ns,0.670641
gcr,synth_cells,93836
gcr,timed_endpoints,124149
gcr,wire_length_um,6.8049e+06
gcr16,bench_cycles_per_sample,8
gcr16,bench_output_delay_cycles,523
gcr16,bench_update_cycles,49539
gcr16,cell_area_um2,1.14489e+06
gcr16,core_area_um2,2.89402e+06
gcr16,die_area_um2,2.97479e+06
gcr16,excepted_endpoints,18724
gcr16,exceptions,22
gcr16,hold_slack_ns,0.08699
gcr16,max_delays_ns,9.259
gcr16,period_ns,9.259
gcr16,power_mw,31.176
gcr16,setup_slack_ns,0.681641
gcr16,synth_cells,49612
gcr16,timed_endpoints,59717
gcr16,wire_length_um,3.91941e+06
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
gcr_fast,bench_update_cycles,52857
gcr_fast,cell_area_um2,2.10242e+06
gcr_fast,core_area_um2,4.63708e+06
gcr_fast,die_area_um2,4.73185e+06
gcr_fast,excepted_endpoints,37268
gcr_fast,exceptions,22
gcr_fast,hold_slack_ns,0.080138
gcr_fast,max_delays_ns,8.474
gcr_fast,period_ns,8.474
gcr_fast,power_mw,62.4486
gcr_fast,setup_slack_ns,0.349934
gcr_fast,synth_cells,90392
gcr_fast,timed_endpoints,115491
gcr_fast,wire_length_um,6.31403e+06
gcr_lp,bench_cycles_per_sample,8
gcr_lp,bench_output_delay_cycles,523
gcr_lp,bench_update_cycles,52857
gcr_lp,cell_area_um2,2.0966e+06
gcr_lp,core_area_um2,4.63708e+06
gcr_lp,die_area_um2,4.73185e+06
gcr_lp,excepted_endpoints,37246
gcr_lp,exceptions,22
gcr_lp,hold_slack_ns,0.07429
gcr_lp,max_delays_ns,9.259
gcr_lp,period_ns,9.259
gcr_lp,power_mw,57.3964
gcr_lp,setup_slack_ns,0.70458
gcr_lp,synth_cells,90066
gcr_lp,timed_endpoints,115425
gcr_lp,wire_length_um,6.18821e+06
