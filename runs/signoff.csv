name,figure,value
tambour_pmd,bench_between_beats_hold,1
tambour_pmd,bench_combiner_lanes,4
tambour_pmd,bench_cycles,28800
tambour_pmd,bench_idle_end_ns,6367.78
tambour_pmd,bench_idle_start_ns,1847.78
tambour_pmd,bench_partial_beats_per_cycle,0.25
tambour_pmd,bench_partial_end_ns,31014.9
tambour_pmd,bench_partial_reads_per_cycle,0.25
tambour_pmd,bench_partial_start_ns,9322.5
tambour_pmd,bench_subcarriers_per_cycle,1
tambour_pmd,bench_workload_end_ns,26676.6
tambour_pmd,bench_workload_start_ns,642.292
tambour_pmd,cell_area_um2,4953.83
tambour_pmd,core_area_um2,35042.3
tambour_pmd,die_area_um2,36725.4
tambour_pmd,excepted_endpoints,648
tambour_pmd,exceptions,14
tambour_pmd,hold_slack_ns,0.004518
tambour_pmd,max_delays_ns,10.9042
tambour_pmd,period_ns,0.9042
tambour_pmd,power_mw,55.256
tambour_pmd,setup_slack_ns,0.040114
tambour_pmd,synth_cells,28020
tambour_pmd,throughput_per_planned_rate,1
tambour_pmd,timed_endpoints,25030
tambour_pmd,wire_length_um,293974
tambour_pmd_compact,bench_between_beats_hold,1
tambour_pmd_compact,bench_combiner_lanes,4
tambour_pmd_compact,bench_cycles,28800
tambour_pmd_compact,bench_idle_end_ns,6367.78
tambour_pmd_compact,bench_idle_start_ns,1847.78
tambour_pmd_compact,bench_partial_beats_per_cycle,0.25
tambour_pmd_compact,bench_partial_end_ns,31014.9
tambour_pmd_compact,bench_partial_reads_per_cycle,0.25
tambour_pmd_compact,bench_partial_start_ns,9322.5
tambour_pmd_compact,bench_subcarriers_per_cycle,1
tambour_pmd_compact,bench_workload_end_ns,26676.6
tambour_pmd_compact,bench_workload_start_ns,642.292
tambour_pmd_compact,cell_area_um2,4983.3
tambour_pmd_compact,core_area_um2,27179.2
tambour_pmd_compact,die_area_um2,28696.2
tambour_pmd_compact,excepted_endpoints,11816
tambour_pmd_compact,exceptions,21
tambour_pmd_compact,hold_slack_ns,0.004691
tambour_pmd_compact,max_delays_ns,10.9042
tambour_pmd_compact,period_ns,0.9042
tambour_pmd_compact,power_mw,55.6737
tambour_pmd_compact,setup_slack_ns,0.065368
tambour_pmd_compact,synth_cells,28020
tambour_pmd_compact,throughput_per_planned_rate,1
tambour_pmd_compact,timed_endpoints,30614
tambour_pmd_compact,wire_length_um,305405
tambour_pmd_compact_status_eco,bench_between_beats_hold,1
tambour_pmd_compact_status_eco,bench_combiner_lanes,4
tambour_pmd_compact_status_eco,bench_cycles,28800
tambour_pmd_compact_status_eco,bench_idle_end_ns,6367.78
tambour_pmd_compact_status_eco,bench_idle_start_ns,1847.78
tambour_pmd_compact_status_eco,bench_partial_beats_per_cycle,0.25
tambour_pmd_compact_status_eco,bench_partial_end_ns,31014.9
tambour_pmd_compact_status_eco,bench_partial_reads_per_cycle,0.25
tambour_pmd_compact_status_eco,bench_partial_start_ns,9322.5
tambour_pmd_compact_status_eco,bench_subcarriers_per_cycle,1
tambour_pmd_compact_status_eco,bench_workload_end_ns,26676.6
tambour_pmd_compact_status_eco,bench_workload_start_ns,642.292
tambour_pmd_compact_status_eco,cell_area_um2,4987.48
tambour_pmd_compact_status_eco,core_area_um2,27179.2
tambour_pmd_compact_status_eco,die_area_um2,28696.2
tambour_pmd_compact_status_eco,excepted_endpoints,11842
tambour_pmd_compact_status_eco,exceptions,21
tambour_pmd_compact_status_eco,hold_slack_ns,0.002701
tambour_pmd_compact_status_eco,max_delays_ns,10.9042
tambour_pmd_compact_status_eco,period_ns,0.9042
tambour_pmd_compact_status_eco,power_mw,55.6861
tambour_pmd_compact_status_eco,setup_slack_ns,0.065364
tambour_pmd_compact_status_eco,synth_cells,27933
tambour_pmd_compact_status_eco,throughput_per_planned_rate,1
tambour_pmd_compact_status_eco,timed_endpoints,30649
tambour_pmd_compact_status_eco,wire_length_um,306024
tambour_pmd_eco,bench_between_beats_hold,1
tambour_pmd_eco,bench_combiner_lanes,4
tambour_pmd_eco,bench_cycles,28800
tambour_pmd_eco,bench_idle_end_ns,6367.78
tambour_pmd_eco,bench_idle_start_ns,1847.78
tambour_pmd_eco,bench_partial_beats_per_cycle,0.25
tambour_pmd_eco,bench_partial_end_ns,31014.9
tambour_pmd_eco,bench_partial_reads_per_cycle,0.25
tambour_pmd_eco,bench_partial_start_ns,9322.5
tambour_pmd_eco,bench_subcarriers_per_cycle,1
tambour_pmd_eco,bench_workload_end_ns,26676.6
tambour_pmd_eco,bench_workload_start_ns,642.292
tambour_pmd_eco,cell_area_um2,4954.2
tambour_pmd_eco,core_area_um2,35042.3
tambour_pmd_eco,die_area_um2,36725.4
tambour_pmd_eco,excepted_endpoints,11816
tambour_pmd_eco,exceptions,21
tambour_pmd_eco,hold_slack_ns,0.004518
tambour_pmd_eco,max_delays_ns,10.9042
tambour_pmd_eco,period_ns,0.9042
tambour_pmd_eco,power_mw,55.2559
tambour_pmd_eco,setup_slack_ns,0.040114
tambour_pmd_eco,synth_cells,28020
tambour_pmd_eco,throughput_per_planned_rate,1
tambour_pmd_eco,timed_endpoints,30614
tambour_pmd_eco,wire_length_um,293978
tambour_pmd_fast,bench_between_beats_hold,1
tambour_pmd_fast,bench_combiner_lanes,4
tambour_pmd_fast,bench_cycles,28800
tambour_pmd_fast,bench_idle_end_ns,5728.12
tambour_pmd_fast,bench_idle_start_ns,1658.12
tambour_pmd_fast,bench_partial_beats_per_cycle,0.25
tambour_pmd_fast,bench_partial_end_ns,55271
tambour_pmd_fast,bench_partial_reads_per_cycle,0.25
tambour_pmd_fast,bench_partial_start_ns,8387.86
tambour_pmd_fast,bench_subcarriers_per_cycle,1
tambour_pmd_fast,bench_workload_end_ns,24015
tambour_pmd_fast,bench_workload_start_ns,572.649
tambour_pmd_fast,cell_area_um2,4952.11
tambour_pmd_fast,core_area_um2,35042.3
tambour_pmd_fast,die_area_um2,36725.4
tambour_pmd_fast,excepted_endpoints,11816
tambour_pmd_fast,exceptions,13
tambour_pmd_fast,hold_slack_ns,0.004885
tambour_pmd_fast,max_delays_ns,10.8138
tambour_pmd_fast,period_ns,0.8138
tambour_pmd_fast,power_mw,57.1889
tambour_pmd_fast,setup_slack_ns,0.022463
tambour_pmd_fast,synth_cells,26861
tambour_pmd_fast,throughput_per_planned_rate,1
tambour_pmd_fast,timed_endpoints,30614
tambour_pmd_fast,wire_length_um,296636
tambour_pmd_fast_metal_eco,bench_between_beats_hold,1
tambour_pmd_fast_metal_eco,bench_combiner_lanes,4
tambour_pmd_fast_metal_eco,bench_cycles,28800
tambour_pmd_fast_metal_eco,bench_idle_end_ns,5728.12
tambour_pmd_fast_metal_eco,bench_idle_start_ns,1658.12
tambour_pmd_fast_metal_eco,bench_partial_beats_per_cycle,0.25
tambour_pmd_fast_metal_eco,bench_partial_end_ns,55271
tambour_pmd_fast_metal_eco,bench_partial_reads_per_cycle,0.25
tambour_pmd_fast_metal_eco,bench_partial_start_ns,8387.86
tambour_pmd_fast_metal_eco,bench_subcarriers_per_cycle,1
tambour_pmd_fast_metal_eco,bench_workload_end_ns,24015
tambour_pmd_fast_metal_eco,bench_workload_start_ns,572.649
tambour_pmd_fast_metal_eco,cell_area_um2,5039.24
tambour_pmd_fast_metal_eco,core_area_um2,35042.3
tambour_pmd_fast_metal_eco,die_area_um2,36725.4
tambour_pmd_fast_metal_eco,excepted_endpoints,11856
tambour_pmd_fast_metal_eco,exceptions,13
tambour_pmd_fast_metal_eco,hold_slack_ns,0.00432
tambour_pmd_fast_metal_eco,max_delays_ns,10.8138
tambour_pmd_fast_metal_eco,period_ns,0.8138
tambour_pmd_fast_metal_eco,power_mw,57.2095
tambour_pmd_fast_metal_eco,setup_slack_ns,0.022428
tambour_pmd_fast_metal_eco,synth_cells,26853
tambour_pmd_fast_metal_eco,throughput_per_planned_rate,1
tambour_pmd_fast_metal_eco,timed_endpoints,30656
tambour_pmd_fast_metal_eco,wire_length_um,299266
tambour_pmd_fast_spare,bench_between_beats_hold,1
tambour_pmd_fast_spare,bench_combiner_lanes,4
tambour_pmd_fast_spare,bench_cycles,28800
tambour_pmd_fast_spare,bench_idle_end_ns,5728.12
tambour_pmd_fast_spare,bench_idle_start_ns,1658.12
tambour_pmd_fast_spare,bench_partial_beats_per_cycle,0.25
tambour_pmd_fast_spare,bench_partial_end_ns,55271
tambour_pmd_fast_spare,bench_partial_reads_per_cycle,0.25
tambour_pmd_fast_spare,bench_partial_start_ns,8387.86
tambour_pmd_fast_spare,bench_subcarriers_per_cycle,1
tambour_pmd_fast_spare,bench_workload_end_ns,24015
tambour_pmd_fast_spare,bench_workload_start_ns,572.649
tambour_pmd_fast_spare,cell_area_um2,5039.24
tambour_pmd_fast_spare,core_area_um2,35042.3
tambour_pmd_fast_spare,die_area_um2,36725.4
tambour_pmd_fast_spare,excepted_endpoints,11816
tambour_pmd_fast_spare,exceptions,13
tambour_pmd_fast_spare,hold_slack_ns,0.004605
tambour_pmd_fast_spare,max_delays_ns,10.8138
tambour_pmd_fast_spare,period_ns,0.8138
tambour_pmd_fast_spare,power_mw,57.1907
tambour_pmd_fast_spare,setup_slack_ns,0.022467
tambour_pmd_fast_spare,synth_cells,26861
tambour_pmd_fast_spare,throughput_per_planned_rate,1
tambour_pmd_fast_spare,timed_endpoints,30614
tambour_pmd_fast_spare,wire_length_um,297151
tambour_pmd_lp,bench_between_beats_hold,1
tambour_pmd_lp,bench_combiner_lanes,4
tambour_pmd_lp,bench_cycles,28800
tambour_pmd_lp,bench_idle_end_ns,6367.78
tambour_pmd_lp,bench_idle_start_ns,1847.78
tambour_pmd_lp,bench_partial_beats_per_cycle,0.25
tambour_pmd_lp,bench_partial_end_ns,31014.9
tambour_pmd_lp,bench_partial_reads_per_cycle,0.25
tambour_pmd_lp,bench_partial_start_ns,9322.5
tambour_pmd_lp,bench_subcarriers_per_cycle,1
tambour_pmd_lp,bench_workload_end_ns,26676.6
tambour_pmd_lp,bench_workload_start_ns,642.292
tambour_pmd_lp,cell_area_um2,5068.94
tambour_pmd_lp,core_area_um2,35042.3
tambour_pmd_lp,die_area_um2,36725.4
tambour_pmd_lp,excepted_endpoints,11862
tambour_pmd_lp,exceptions,13
tambour_pmd_lp,hold_slack_ns,0.004621
tambour_pmd_lp,max_delays_ns,10.9042
tambour_pmd_lp,period_ns,0.9042
tambour_pmd_lp,power_mw,53.772
tambour_pmd_lp,setup_slack_ns,0.051055
tambour_pmd_lp,synth_cells,28572
tambour_pmd_lp,throughput_per_planned_rate,1
tambour_pmd_lp,timed_endpoints,30679
tambour_pmd_lp,wire_length_um,295879
tambour_pmd_spare,bench_between_beats_hold,1
tambour_pmd_spare,bench_combiner_lanes,4
tambour_pmd_spare,bench_cycles,28800
tambour_pmd_spare,bench_idle_end_ns,6367.78
tambour_pmd_spare,bench_idle_start_ns,1847.78
tambour_pmd_spare,bench_partial_beats_per_cycle,0.25
tambour_pmd_spare,bench_partial_end_ns,31014.9
tambour_pmd_spare,bench_partial_reads_per_cycle,0.25
tambour_pmd_spare,bench_partial_start_ns,9322.5
tambour_pmd_spare,bench_subcarriers_per_cycle,1
tambour_pmd_spare,bench_workload_end_ns,26676.6
tambour_pmd_spare,bench_workload_start_ns,642.292
tambour_pmd_spare,cell_area_um2,5045.51
tambour_pmd_spare,core_area_um2,35042.3
tambour_pmd_spare,die_area_um2,36725.4
tambour_pmd_spare,excepted_endpoints,11842
tambour_pmd_spare,exceptions,21
tambour_pmd_spare,hold_slack_ns,0.004123
tambour_pmd_spare,max_delays_ns,10.9042
tambour_pmd_spare,period_ns,0.9042
tambour_pmd_spare,power_mw,55.2704
tambour_pmd_spare,setup_slack_ns,0.040115
tambour_pmd_spare,synth_cells,27933
tambour_pmd_spare,throughput_per_planned_rate,1
tambour_pmd_spare,timed_endpoints,30649
tambour_pmd_spare,wire_length_um,295094
tambour_pmd_sram64,bench_between_beats_hold,1
tambour_pmd_sram64,bench_combiner_lanes,4
tambour_pmd_sram64,bench_cycles,28800
tambour_pmd_sram64,bench_idle_end_ns,6367.78
tambour_pmd_sram64,bench_idle_start_ns,1847.78
tambour_pmd_sram64,bench_partial_beats_per_cycle,0.25
tambour_pmd_sram64,bench_partial_end_ns,31014.9
tambour_pmd_sram64,bench_partial_reads_per_cycle,0.25
tambour_pmd_sram64,bench_partial_start_ns,9322.5
tambour_pmd_sram64,bench_subcarriers_per_cycle,1
tambour_pmd_sram64,bench_workload_end_ns,26676.6
tambour_pmd_sram64,bench_workload_start_ns,642.292
tambour_pmd_sram64,cell_area_um2,5090.13
tambour_pmd_sram64,core_area_um2,35042.3
tambour_pmd_sram64,die_area_um2,36725.4
tambour_pmd_sram64,excepted_endpoints,11842
tambour_pmd_sram64,exceptions,13
tambour_pmd_sram64,hold_slack_ns,0.004859
tambour_pmd_sram64,max_delays_ns,10.9042
tambour_pmd_sram64,period_ns,0.9042
tambour_pmd_sram64,power_mw,99.2542
tambour_pmd_sram64,setup_slack_ns,0.046473
tambour_pmd_sram64,synth_cells,28021
tambour_pmd_sram64,throughput_per_planned_rate,1
tambour_pmd_sram64,timed_endpoints,30849
tambour_pmd_sram64,wire_length_um,284738
tambour_pmd_status_eco,bench_between_beats_hold,1
tambour_pmd_status_eco,bench_combiner_lanes,4
tambour_pmd_status_eco,bench_cycles,28800
tambour_pmd_status_eco,bench_idle_end_ns,6367.78
tambour_pmd_status_eco,bench_idle_start_ns,1847.78
tambour_pmd_status_eco,bench_partial_beats_per_cycle,0.25
tambour_pmd_status_eco,bench_partial_end_ns,31014.9
tambour_pmd_status_eco,bench_partial_reads_per_cycle,0.25
tambour_pmd_status_eco,bench_partial_start_ns,9322.5
tambour_pmd_status_eco,bench_subcarriers_per_cycle,1
tambour_pmd_status_eco,bench_workload_end_ns,26676.6
tambour_pmd_status_eco,bench_workload_start_ns,642.292
tambour_pmd_status_eco,cell_area_um2,4958.38
tambour_pmd_status_eco,core_area_um2,35042.3
tambour_pmd_status_eco,die_area_um2,36725.4
tambour_pmd_status_eco,excepted_endpoints,11842
tambour_pmd_status_eco,exceptions,21
tambour_pmd_status_eco,hold_slack_ns,0.004518
tambour_pmd_status_eco,max_delays_ns,10.9042
tambour_pmd_status_eco,period_ns,0.9042
tambour_pmd_status_eco,power_mw,55.2686
tambour_pmd_status_eco,setup_slack_ns,0.040114
tambour_pmd_status_eco,synth_cells,27933
tambour_pmd_status_eco,throughput_per_planned_rate,1
tambour_pmd_status_eco,timed_endpoints,30649
tambour_pmd_status_eco,wire_length_um,294566
