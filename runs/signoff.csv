name,figure,value
snare_ofr,bench_cycles_per_vector,6.4
snare_ofr,cell_area_um2,9458.7
snare_ofr,core_area_um2,37086
snare_ofr,die_area_um2,37940.1
snare_ofr,excepted_endpoints,16
snare_ofr,exceptions,6
snare_ofr,hold_slack_ns,0.008986
snare_ofr,max_delays_ns,0.6
snare_ofr,period_ns,0.909
snare_ofr,power_mw,56.5033
snare_ofr,setup_slack_ns,0.020459
snare_ofr,synth_cells,50581
snare_ofr,timed_endpoints,43640
snare_ofr,wire_length_um,503650
snare_ofr_eco1,bench_cycles_per_vector,6.4
snare_ofr_eco1,cell_area_um2,9457.04
snare_ofr_eco1,core_area_um2,37086
snare_ofr_eco1,die_area_um2,37940.1
snare_ofr_eco1,excepted_endpoints,16
snare_ofr_eco1,exceptions,6
snare_ofr_eco1,hold_slack_ns,0.008906
snare_ofr_eco1,max_delays_ns,0.6
snare_ofr_eco1,period_ns,0.909
snare_ofr_eco1,power_mw,56.5068
snare_ofr_eco1,setup_slack_ns,0.021048
snare_ofr_eco1,synth_cells,50581
snare_ofr_eco1,timed_endpoints,43618
snare_ofr_eco1,wire_length_um,504433
snare_ofr_eco2,bench_cycles_per_vector,6.4
snare_ofr_eco2,cell_area_um2,9492.85
snare_ofr_eco2,core_area_um2,37086
snare_ofr_eco2,die_area_um2,37940.1
snare_ofr_eco2,excepted_endpoints,16
snare_ofr_eco2,exceptions,6
snare_ofr_eco2,hold_slack_ns,0.007011
snare_ofr_eco2,max_delays_ns,0.6
snare_ofr_eco2,period_ns,0.909
snare_ofr_eco2,power_mw,56.5047
snare_ofr_eco2,setup_slack_ns,0.020528
snare_ofr_eco2,synth_cells,51019
snare_ofr_eco2,timed_endpoints,43728
snare_ofr_eco2,wire_length_um,508119
