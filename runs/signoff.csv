name,figure,value
kladno_chip,bench_energy_cycles,37
kladno_chip,bench_full_load_end_ns,2.7606e+06
kladno_chip,bench_full_load_start_ns,1.51242e+06
kladno_chip,bench_idle_end_ns,1.13047e+06
kladno_chip,bench_idle_start_ns,742
kladno_chip,bench_partial_end_ns,1.78187e+06
kladno_chip,bench_partial_start_ns,647678
kladno_chip,bench_pass_cycles,1200
kladno_chip,bench_update_cycles,961
kladno_chip,cell_area_um2,1.43428e+06
kladno_chip,core_area_um2,4.78625e+06
kladno_chip,die_area_um2,8.48854e+06
kladno_chip,excepted_endpoints,1362
kladno_chip,exceptions,25
kladno_chip,hold_slack_ns,0.090934
kladno_chip,max_delays_ns,122.042
kladno_chip,period_ns,8.6806
kladno_chip,power_mw,66.6698
kladno_chip,setup_slack_ns,0.079084
kladno_chip,synth_cells,62442
kladno_chip,timed_endpoints,89266
kladno_chip,wire_length_um,6.33333e+06
