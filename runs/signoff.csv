name,figure,value
winch_csa,bench_issue_rate,1
winch_csa,bench_retire_rate,2.997
winch_csa,bench_return_latency_cycles,5
winch_csa,cell_area_um2,9057.48
winch_csa,core_area_um2,21257.6
winch_csa,die_area_um2,21257.6
winch_csa,excepted_endpoints,28
winch_csa,exceptions,12
winch_csa,hold_slack_ns,0.010038
winch_csa,max_delays_ns,1.665
winch_csa,period_ns,1.111
winch_csa,power_mw,65.1495
winch_csa,setup_slack_ns,0.161232
winch_csa,synth_cells,53406
winch_csa,timed_endpoints,48192
winch_csa,wire_length_um,395492
winch_csa_1ghz,bench_issue_rate,1
winch_csa_1ghz,bench_retire_rate,2.997
winch_csa_1ghz,bench_return_latency_cycles,5
winch_csa_1ghz,cell_area_um2,9057.48
winch_csa_1ghz,core_area_um2,21257.6
winch_csa_1ghz,die_area_um2,21257.6
winch_csa_1ghz,excepted_endpoints,28
winch_csa_1ghz,exceptions,12
winch_csa_1ghz,hold_slack_ns,0.010038
winch_csa_1ghz,max_delays_ns,1.5
winch_csa_1ghz,period_ns,1
winch_csa_1ghz,power_mw,70.762
winch_csa_1ghz,setup_slack_ns,0.103447
winch_csa_1ghz,synth_cells,53406
winch_csa_1ghz,timed_endpoints,48192
winch_csa_1ghz,wire_length_um,395492
winch_csa_1ghz_metal_eco,bench_issue_rate,1
winch_csa_1ghz_metal_eco,bench_retire_rate,2.997
winch_csa_1ghz_metal_eco,bench_return_latency_cycles,5
winch_csa_1ghz_metal_eco,cell_area_um2,8582.47
winch_csa_1ghz_metal_eco,core_area_um2,21257.6
winch_csa_1ghz_metal_eco,die_area_um2,21257.6
winch_csa_1ghz_metal_eco,excepted_endpoints,28
winch_csa_1ghz_metal_eco,exceptions,12
winch_csa_1ghz_metal_eco,hold_slack_ns,0.009534
winch_csa_1ghz_metal_eco,max_delays_ns,1.5
winch_csa_1ghz_metal_eco,period_ns,1
winch_csa_1ghz_metal_eco,power_mw,70.3498
winch_csa_1ghz_metal_eco,setup_slack_ns,0.08846
winch_csa_1ghz_metal_eco,synth_cells,50461
winch_csa_1ghz_metal_eco,timed_endpoints,47974
winch_csa_1ghz_metal_eco,wire_length_um,370483
winch_csa_eco,bench_issue_rate,1
winch_csa_eco,bench_retire_rate,2.997
winch_csa_eco,bench_return_latency_cycles,5
winch_csa_eco,cell_area_um2,8362.29
winch_csa_eco,core_area_um2,21257.6
winch_csa_eco,die_area_um2,21257.6
winch_csa_eco,excepted_endpoints,28
winch_csa_eco,exceptions,12
winch_csa_eco,hold_slack_ns,0.006566
winch_csa_eco,max_delays_ns,1.665
winch_csa_eco,period_ns,1.111
winch_csa_eco,power_mw,63.893
winch_csa_eco,setup_slack_ns,0.025243
winch_csa_eco,synth_cells,48754
winch_csa_eco,timed_endpoints,47878
winch_csa_eco,wire_length_um,374533
winch_csa_metal_eco,bench_issue_rate,1
winch_csa_metal_eco,bench_retire_rate,2.997
winch_csa_metal_eco,bench_return_latency_cycles,5
winch_csa_metal_eco,cell_area_um2,8582.47
winch_csa_metal_eco,core_area_um2,21257.6
winch_csa_metal_eco,die_area_um2,21257.6
winch_csa_metal_eco,excepted_endpoints,28
winch_csa_metal_eco,exceptions,12
winch_csa_metal_eco,hold_slack_ns,0.009534
winch_csa_metal_eco,max_delays_ns,1.665
winch_csa_metal_eco,period_ns,1.111
winch_csa_metal_eco,power_mw,64.7509
winch_csa_metal_eco,setup_slack_ns,0.152335
winch_csa_metal_eco,synth_cells,50461
winch_csa_metal_eco,timed_endpoints,47974
winch_csa_metal_eco,wire_length_um,370483
