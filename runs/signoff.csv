name,figure,value
srp,bench_dropped_samples,0
srp,bench_frontend_samples_per_kcycle,333.34
srp,bench_sample_rate_ksps,20000
srp,cell_area_um2,583440
srp,core_area_um2,6.76324e+06
srp,die_area_um2,6.82146e+06
srp,excepted_endpoints,7682
srp,exceptions,9
srp,hold_slack_ns,0.124857
srp,max_delays_ns,13.333
srp,period_ns,13.333
srp,power_mw,83.0879
srp,setup_slack_ns,1.36266
srp,synth_cells,35761
srp,timed_endpoints,47484
srp,wire_length_um,2.80531e+06
