name,figure,value
celle_alf,bench_cycles,34975
celle_alf,bench_latency_cycles,11
celle_alf,bench_samples_per_cycle,1.752
celle_alf,cell_area_um2,7681.12
celle_alf,core_area_um2,49980.2
celle_alf,die_area_um2,51970.3
celle_alf,excepted_endpoints,720
celle_alf,exceptions,16
celle_alf,hold_slack_ns,0.015707
celle_alf,latency_spread_cycles,0
celle_alf,max_delays_ns,14.889
celle_alf,period_ns,0.889
celle_alf,power_mw,95.4772
celle_alf,setup_slack_ns,0.039544
celle_alf,synth_cells,36024
celle_alf,timed_endpoints,48342
celle_alf,wire_length_um,526883
celle_alf_1250,bench_cycles,35547
celle_alf_1250,bench_latency_cycles,11
celle_alf_1250,bench_samples_per_cycle,1.752
celle_alf_1250,cell_area_um2,7725.77
celle_alf_1250,core_area_um2,49980.2
celle_alf_1250,die_area_um2,51970.3
celle_alf_1250,excepted_endpoints,720
celle_alf_1250,exceptions,16
celle_alf_1250,hold_slack_ns,0.015116
celle_alf_1250,latency_spread_cycles,0
celle_alf_1250,max_delays_ns,14.8
celle_alf_1250,period_ns,0.8
celle_alf_1250,power_mw,101.165
celle_alf_1250,setup_slack_ns,0.01928
celle_alf_1250,synth_cells,37165
celle_alf_1250,timed_endpoints,48342
celle_alf_1250,wire_length_um,524455
celle_alf_1250_eco1,bench_cycles,35547
celle_alf_1250_eco1,bench_latency_cycles,11
celle_alf_1250_eco1,bench_samples_per_cycle,1.752
celle_alf_1250_eco1,cell_area_um2,7733.29
celle_alf_1250_eco1,core_area_um2,49980.2
celle_alf_1250_eco1,die_area_um2,51970.3
celle_alf_1250_eco1,excepted_endpoints,736
celle_alf_1250_eco1,exceptions,16
celle_alf_1250_eco1,hold_slack_ns,0.013962
celle_alf_1250_eco1,latency_spread_cycles,0
celle_alf_1250_eco1,max_delays_ns,14.8
celle_alf_1250_eco1,period_ns,0.8
celle_alf_1250_eco1,power_mw,101.171
celle_alf_1250_eco1,setup_slack_ns,0.01936
celle_alf_1250_eco1,synth_cells,37182
celle_alf_1250_eco1,timed_endpoints,48374
celle_alf_1250_eco1,wire_length_um,525707
celle_alf_1250_revb,bench_cycles,35547
celle_alf_1250_revb,bench_latency_cycles,11
celle_alf_1250_revb,bench_samples_per_cycle,1.752
celle_alf_1250_revb,cell_area_um2,7883.45
celle_alf_1250_revb,core_area_um2,49980.2
celle_alf_1250_revb,die_area_um2,51970.3
celle_alf_1250_revb,excepted_endpoints,736
celle_alf_1250_revb,exceptions,16
celle_alf_1250_revb,hold_slack_ns,0.015102
celle_alf_1250_revb,latency_spread_cycles,0
celle_alf_1250_revb,max_delays_ns,14.8
celle_alf_1250_revb,period_ns,0.8
celle_alf_1250_revb,power_mw,101.56
celle_alf_1250_revb,setup_slack_ns,0.023963
celle_alf_1250_revb,synth_cells,37182
celle_alf_1250_revb,timed_endpoints,48522
celle_alf_1250_revb,wire_length_um,534320
celle_alf_1250_revb_eco2,bench_cycles,35547
celle_alf_1250_revb_eco2,bench_latency_cycles,11
celle_alf_1250_revb_eco2,bench_samples_per_cycle,1.752
celle_alf_1250_revb_eco2,cell_area_um2,7883.45
celle_alf_1250_revb_eco2,core_area_um2,49980.2
celle_alf_1250_revb_eco2,die_area_um2,51970.3
celle_alf_1250_revb_eco2,excepted_endpoints,744
celle_alf_1250_revb_eco2,exceptions,16
celle_alf_1250_revb_eco2,hold_slack_ns,0.01514
celle_alf_1250_revb_eco2,latency_spread_cycles,0
celle_alf_1250_revb_eco2,max_delays_ns,14.8
celle_alf_1250_revb_eco2,period_ns,0.8
celle_alf_1250_revb_eco2,power_mw,101.561
celle_alf_1250_revb_eco2,setup_slack_ns,0.023949
celle_alf_1250_revb_eco2,synth_cells,37091
celle_alf_1250_revb_eco2,timed_endpoints,48534
celle_alf_1250_revb_eco2,wire_length_um,535564
celle_alf_1250_reve,bench_cycles,35547
celle_alf_1250_reve,bench_latency_cycles,11
celle_alf_1250_reve,bench_samples_per_cycle,1.752
celle_alf_1250_reve,cell_area_um2,7463.17
celle_alf_1250_reve,core_area_um2,39112.7
celle_alf_1250_reve,die_area_um2,40875.4
celle_alf_1250_reve,excepted_endpoints,746
celle_alf_1250_reve,exceptions,16
celle_alf_1250_reve,hold_slack_ns,0.008049
celle_alf_1250_reve,latency_spread_cycles,0
celle_alf_1250_reve,max_delays_ns,14.8
celle_alf_1250_reve,period_ns,0.8
celle_alf_1250_reve,power_mw,76.4579
celle_alf_1250_reve,setup_slack_ns,0.026923
celle_alf_1250_reve,synth_cells,37066
celle_alf_1250_reve,timed_endpoints,48536
celle_alf_1250_reve,wire_length_um,379634
celle_alf_eco1,bench_cycles,34975
celle_alf_eco1,bench_latency_cycles,11
celle_alf_eco1,bench_samples_per_cycle,1.752
celle_alf_eco1,cell_area_um2,7688.65
celle_alf_eco1,core_area_um2,49980.2
celle_alf_eco1,die_area_um2,51970.3
celle_alf_eco1,excepted_endpoints,736
celle_alf_eco1,exceptions,16
celle_alf_eco1,hold_slack_ns,0.015707
celle_alf_eco1,latency_spread_cycles,0
celle_alf_eco1,max_delays_ns,14.889
celle_alf_eco1,period_ns,0.889
celle_alf_eco1,power_mw,95.4822
celle_alf_eco1,setup_slack_ns,0.039544
celle_alf_eco1,synth_cells,35903
celle_alf_eco1,timed_endpoints,48374
celle_alf_eco1,wire_length_um,527972
celle_alf_revb,bench_cycles,34975
celle_alf_revb,bench_latency_cycles,11
celle_alf_revb,bench_samples_per_cycle,1.752
celle_alf_revb,cell_area_um2,7731.38
celle_alf_revb,core_area_um2,49980.2
celle_alf_revb,die_area_um2,51970.3
celle_alf_revb,excepted_endpoints,736
celle_alf_revb,exceptions,16
celle_alf_revb,hold_slack_ns,0.016443
celle_alf_revb,latency_spread_cycles,0
celle_alf_revb,max_delays_ns,14.889
celle_alf_revb,period_ns,0.889
celle_alf_revb,power_mw,95.2364
celle_alf_revb,setup_slack_ns,0.024434
celle_alf_revb,synth_cells,35903
celle_alf_revb,timed_endpoints,48518
celle_alf_revb,wire_length_um,495592
celle_alf_revb_eco2,bench_cycles,34975
celle_alf_revb_eco2,bench_latency_cycles,11
celle_alf_revb_eco2,bench_samples_per_cycle,1.752
celle_alf_revb_eco2,cell_area_um2,7731.38
celle_alf_revb_eco2,core_area_um2,49980.2
celle_alf_revb_eco2,die_area_um2,51970.3
celle_alf_revb_eco2,excepted_endpoints,744
celle_alf_revb_eco2,exceptions,16
celle_alf_revb_eco2,hold_slack_ns,0.016443
celle_alf_revb_eco2,latency_spread_cycles,0
celle_alf_revb_eco2,max_delays_ns,14.889
celle_alf_revb_eco2,period_ns,0.889
celle_alf_revb_eco2,power_mw,95.2375
celle_alf_revb_eco2,setup_slack_ns,0.024451
celle_alf_revb_eco2,synth_cells,36132
celle_alf_revb_eco2,timed_endpoints,48530
celle_alf_revb_eco2,wire_length_um,497016
celle_alf_revc,bench_cycles,34975
celle_alf_revc,bench_latency_cycles,11
celle_alf_revc,bench_samples_per_cycle,1.752
celle_alf_revc,cell_area_um2,7498.68
celle_alf_revc,core_area_um2,39112.7
celle_alf_revc,die_area_um2,40875.4
celle_alf_revc,excepted_endpoints,744
celle_alf_revc,exceptions,16
celle_alf_revc,hold_slack_ns,0.016693
celle_alf_revc,latency_spread_cycles,0
celle_alf_revc,max_delays_ns,14.889
celle_alf_revc,period_ns,0.889
celle_alf_revc,power_mw,93.9676
celle_alf_revc,setup_slack_ns,0.020337
celle_alf_revc,synth_cells,36132
celle_alf_revc,timed_endpoints,48516
celle_alf_revc,wire_length_um,385194
celle_alf_revd,bench_cycles,34975
celle_alf_revd,bench_latency_cycles,11
celle_alf_revd,bench_samples_per_cycle,1.752
celle_alf_revd,cell_area_um2,7499.03
celle_alf_revd,core_area_um2,39112.7
celle_alf_revd,die_area_um2,40875.4
celle_alf_revd,excepted_endpoints,746
celle_alf_revd,exceptions,16
celle_alf_revd,hold_slack_ns,0.016607
celle_alf_revd,latency_spread_cycles,0
celle_alf_revd,max_delays_ns,14.889
celle_alf_revd,period_ns,0.889
celle_alf_revd,power_mw,71.8334
celle_alf_revd,setup_slack_ns,0.037645
celle_alf_revd,synth_cells,36225
celle_alf_revd,timed_endpoints,48532
celle_alf_revd,wire_length_um,388283
celle_alf_reve,bench_cycles,34975
celle_alf_reve,bench_latency_cycles,11
celle_alf_reve,bench_samples_per_cycle,1.752
celle_alf_reve,cell_area_um2,7299.42
celle_alf_reve,core_area_um2,39112.7
celle_alf_reve,die_area_um2,40875.4
celle_alf_reve,excepted_endpoints,746
celle_alf_reve,exceptions,16
celle_alf_reve,hold_slack_ns,0.0098
celle_alf_reve,latency_spread_cycles,0
celle_alf_reve,max_delays_ns,14.889
celle_alf_reve,period_ns,0.889
celle_alf_reve,power_mw,71.8318
celle_alf_reve,setup_slack_ns,0.042142
celle_alf_reve,synth_cells,36225
celle_alf_reve,timed_endpoints,48532
celle_alf_reve,wire_length_um,383871
celle_alf_revf,bench_cycles,34975
celle_alf_revf,bench_latency_cycles,11
celle_alf_revf,bench_samples_per_cycle,1.752
celle_alf_revf,cell_area_um2,7469.19
celle_alf_revf,core_area_um2,39112.7
celle_alf_revf,die_area_um2,40875.4
celle_alf_revf,excepted_endpoints,746
celle_alf_revf,exceptions,16
celle_alf_revf,hold_slack_ns,0.008351
celle_alf_revf,latency_spread_cycles,0
celle_alf_revf,max_delays_ns,14.889
celle_alf_revf,period_ns,0.889
celle_alf_revf,power_mw,73.7852
celle_alf_revf,setup_slack_ns,0.02775
celle_alf_revf,synth_cells,35976
celle_alf_revf,timed_endpoints,48698
celle_alf_revf,wire_length_um,431744
celle_alf_revg,bench_cycles,35162
celle_alf_revg,bench_latency_cycles,11
celle_alf_revg,bench_samples_per_cycle,1.752
celle_alf_revg,cell_area_um2,7708.83
celle_alf_revg,core_area_um2,39112.7
celle_alf_revg,die_area_um2,40875.4
celle_alf_revg,excepted_endpoints,1294
celle_alf_revg,exceptions,16
celle_alf_revg,hold_slack_ns,0.01052
celle_alf_revg,latency_spread_cycles,0
celle_alf_revg,max_delays_ns,14.889
celle_alf_revg,period_ns,0.889
celle_alf_revg,power_mw,74.2335
celle_alf_revg,setup_slack_ns,0.001329
celle_alf_revg,synth_cells,37636
celle_alf_revg,timed_endpoints,50238
celle_alf_revg,wire_length_um,445731
