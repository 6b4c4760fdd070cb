name,figure,value
kladno_chip,bench_energy_cycles,37
kladno_chip,bench_full_load_end_ns,2.7606e+06
kladno_chip,bench_full_load_start_ns,1.51242e+06
kladno_chip,bench_idle_end_ns,1.13047e+06
kladno_chip,bench_idle_start_ns,742
kladno_chip,bench_partial_end_ns,1.78181e+06
kladno_chip,bench_partial_start_ns,647678
kladno_chip,bench_pass_cycles,1200
kladno_chip,bench_update_cycles,954
kladno_chip,cell_area_um2,1.51941e+06
kladno_chip,core_area_um2,4.78625e+06
kladno_chip,die_area_um2,8.48854e+06
kladno_chip,excepted_endpoints,1364
kladno_chip,exceptions,26
kladno_chip,hold_slack_ns,0.099834
kladno_chip,max_delays_ns,262.042
kladno_chip,period_ns,8.6806
kladno_chip,power_mw,66.2507
kladno_chip,setup_slack_ns,0.200271
kladno_chip,synth_cells,68915
kladno_chip,timed_endpoints,93642
kladno_chip,wire_length_um,6.91045e+06
