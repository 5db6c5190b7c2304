name,figure,value
snare_ofr,bench_cycles_per_vector,6.4
snare_ofr,cell_area_um2,9251.4
snare_ofr,core_area_um2,37086
snare_ofr,die_area_um2,37940.1
snare_ofr,excepted_endpoints,16
snare_ofr,exceptions,6
snare_ofr,hold_slack_ns,0.006019
snare_ofr,max_delays_ns,0.6
snare_ofr,period_ns,0.909
snare_ofr,power_mw,56.4382
snare_ofr,setup_slack_ns,0.01446
snare_ofr,synth_cells,50814
snare_ofr,timed_endpoints,43588
snare_ofr,wire_length_um,502659
