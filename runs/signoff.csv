name,figure,value
fulvetta_fpe,bench_cycles,95130
fulvetta_fpe,bench_idle_end_ns,25940
fulvetta_fpe,bench_idle_start_ns,21844
fulvetta_fpe,bench_load_end_ns,19832
fulvetta_fpe,bench_load_start_ns,3448
fulvetta_fpe,bench_mdesc_per_s,500
fulvetta_fpe,cell_area_um2,10534.7
fulvetta_fpe,core_area_um2,47905.5
fulvetta_fpe,die_area_um2,49869.7
fulvetta_fpe,die_aspect,1.59939
fulvetta_fpe,excepted_endpoints,758
fulvetta_fpe,exceptions,10
fulvetta_fpe,hold_slack_ns,0.004221
fulvetta_fpe,max_delays_ns,1
fulvetta_fpe,period_ns,1
fulvetta_fpe,power_mw,62.0918
fulvetta_fpe,setup_slack_ns,0.008847
fulvetta_fpe,synth_cells,52966
fulvetta_fpe,timed_endpoints,56593
fulvetta_fpe,wire_length_um,942202
