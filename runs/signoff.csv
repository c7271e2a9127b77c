name,figure,value
tambour_pmd,bench_combiner_lanes,4
tambour_pmd,bench_cycles,28800
tambour_pmd,bench_subcarriers_per_cycle,1
tambour_pmd,bench_workload_end_ns,26676.6
tambour_pmd,bench_workload_start_ns,642.292
tambour_pmd,cell_area_um2,4891.02
tambour_pmd,core_area_um2,35042.3
tambour_pmd,die_area_um2,36725.4
tambour_pmd,excepted_endpoints,632
tambour_pmd,exceptions,14
tambour_pmd,hold_slack_ns,0.004556
tambour_pmd,max_delays_ns,10.9042
tambour_pmd,period_ns,0.9042
tambour_pmd,power_mw,83.0095
tambour_pmd,setup_slack_ns,0.041306
tambour_pmd,synth_cells,27889
tambour_pmd,throughput_per_planned_rate,1
tambour_pmd,timed_endpoints,25012
tambour_pmd,wire_length_um,292118
