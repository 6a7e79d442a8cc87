name,figure,value
srp,bench_dropped_samples,0
srp,bench_frontend_samples_per_kcycle,333.34
srp,bench_sample_rate_ksps,20000
srp,cell_area_um2,567649
srp,core_area_um2,6.76324e+06
srp,die_area_um2,6.82146e+06
srp,excepted_endpoints,7694
srp,exceptions,9
srp,hold_slack_ns,0.06186
srp,max_delays_ns,13.333
srp,period_ns,13.333
srp,power_mw,84.4884
srp,setup_slack_ns,1.65854
srp,synth_cells,35761
srp,timed_endpoints,47488
srp,wire_length_um,2.83446e+06
srp-eco,bench_dropped_samples,0
srp-eco,bench_frontend_samples_per_kcycle,333.34
srp-eco,bench_sample_rate_ksps,20000
srp-eco,cell_area_um2,570366
srp-eco,core_area_um2,6.76324e+06
srp-eco,die_area_um2,6.82146e+06
srp-eco,excepted_endpoints,8058
srp-eco,exceptions,9
srp-eco,hold_slack_ns,0.06186
srp-eco,max_delays_ns,13.333
srp-eco,period_ns,13.333
srp-eco,power_mw,84.7309
srp-eco,setup_slack_ns,1.11415
srp-eco,synth_cells,35847
srp-eco,timed_endpoints,47774
srp-eco,wire_length_um,2.85044e+06
srp-eco2,bench_dropped_samples,0
srp-eco2,bench_frontend_samples_per_kcycle,333.34
srp-eco2,bench_sample_rate_ksps,20000
srp-eco2,cell_area_um2,570453
srp-eco2,core_area_um2,6.76324e+06
srp-eco2,die_area_um2,6.82146e+06
srp-eco2,excepted_endpoints,8058
srp-eco2,exceptions,9
srp-eco2,hold_slack_ns,0.062167
srp-eco2,max_delays_ns,13.333
srp-eco2,period_ns,13.333
srp-eco2,power_mw,84.7304
srp-eco2,setup_slack_ns,1.11415
srp-eco2,synth_cells,35887
srp-eco2,timed_endpoints,47774
srp-eco2,wire_length_um,2.85521e+06
srp-eco3,bench_dropped_samples,0
srp-eco3,bench_frontend_samples_per_kcycle,333.34
srp-eco3,bench_sample_rate_ksps,20000
srp-eco3,cell_area_um2,571305
srp-eco3,core_area_um2,6.76324e+06
srp-eco3,die_area_um2,6.82146e+06
srp-eco3,excepted_endpoints,8814
srp-eco3,exceptions,9
srp-eco3,hold_slack_ns,0.062167
srp-eco3,max_delays_ns,13.333
srp-eco3,period_ns,13.333
srp-eco3,power_mw,84.7547
srp-eco3,setup_slack_ns,1.11456
srp-eco3,synth_cells,36202
srp-eco3,timed_endpoints,47774
srp-eco3,wire_length_um,2.85747e+06
srp90,bench_dropped_samples,0
srp90,bench_frontend_samples_per_kcycle,333.39
srp90,bench_sample_rate_ksps,20000
srp90,cell_area_um2,585847
srp90,core_area_um2,6.76324e+06
srp90,die_area_um2,6.82146e+06
srp90,excepted_endpoints,8064
srp90,exceptions,9
srp90,hold_slack_ns,0.08777
srp90,max_delays_ns,24.444
srp90,period_ns,11.111
srp90,power_mw,94.2901
srp90,setup_slack_ns,0.399967
srp90,synth_cells,36311
srp90,timed_endpoints,47776
srp90,wire_length_um,2.85511e+06
srp90-eco3,bench_dropped_samples,0
srp90-eco3,bench_frontend_samples_per_kcycle,333.39
srp90-eco3,bench_sample_rate_ksps,20000
srp90-eco3,cell_area_um2,586678
srp90-eco3,core_area_um2,6.76324e+06
srp90-eco3,die_area_um2,6.82146e+06
srp90-eco3,excepted_endpoints,8820
srp90-eco3,exceptions,9
srp90-eco3,hold_slack_ns,0.08777
srp90-eco3,max_delays_ns,24.444
srp90-eco3,period_ns,11.111
srp90-eco3,power_mw,94.3152
srp90-eco3,setup_slack_ns,0.399967
srp90-eco3,synth_cells,36133
srp90-eco3,timed_endpoints,47776
srp90-eco3,wire_length_um,2.85736e+06
