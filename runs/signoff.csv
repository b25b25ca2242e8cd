name,figure,value
wcb,bench_cycles,2048
wcb,bench_drain_bytes_per_cycle,64
wcb,bench_snoops_per_cycle,1
wcb,bench_steady_end_ns,2800.1
wcb,bench_steady_start_ns,447
wcb,bench_write_bytes_per_cycle,64
wcb,cell_area_um2,10163.8
wcb,core_area_um2,29087.1
wcb,die_area_um2,30619.7
wcb,excepted_endpoints,184
wcb,exceptions,18
wcb,hold_slack_ns,0.007068
wcb,max_delays_ns,11.149
wcb,period_ns,1.149
wcb,power_mw,151.193
wcb,setup_slack_ns,0.08222
wcb,synth_cells,51404
wcb,timed_endpoints,61685
wcb,wire_length_um,714520
wcb_eco,bench_cycles,2048
wcb_eco,bench_drain_bytes_per_cycle,64
wcb_eco,bench_snoops_per_cycle,1
wcb_eco,bench_steady_end_ns,2710.8
wcb_eco,bench_steady_start_ns,435.5
wcb_eco,bench_write_bytes_per_cycle,64
wcb_eco,cell_area_um2,10254.1
wcb_eco,core_area_um2,29087.1
wcb_eco,die_area_um2,30619.7
wcb_eco,eco_changed_share,0.0214929
wcb_eco,excepted_endpoints,184
wcb_eco,exceptions,18
wcb_eco,hold_slack_ns,0.011439
wcb_eco,max_delays_ns,11.111
wcb_eco,period_ns,1.111
wcb_eco,power_mw,155.418
wcb_eco,setup_slack_ns,0.065715
wcb_eco,synth_cells,51404
wcb_eco,timed_endpoints,61685
wcb_eco,wire_length_um,715679
wcb_eco2,bench_cycles,2048
wcb_eco2,bench_drain_bytes_per_cycle,64
wcb_eco2,bench_hit_snoops_mixed_per_cycle,0.667
wcb_eco2,bench_hit_snoops_per_cycle,0.727
wcb_eco2,bench_snoops_per_cycle,1
wcb_eco2,bench_steady_end_ns,2710.8
wcb_eco2,bench_steady_start_ns,435.5
wcb_eco2,bench_write_bytes_per_cycle,64
wcb_eco2,cell_area_um2,10259.9
wcb_eco2,core_area_um2,29087.1
wcb_eco2,die_area_um2,30619.7
wcb_eco2,eco_changed_share,0.00156487
wcb_eco2,excepted_endpoints,184
wcb_eco2,exceptions,18
wcb_eco2,hold_slack_ns,0.01144
wcb_eco2,max_delays_ns,11.111
wcb_eco2,period_ns,1.111
wcb_eco2,power_mw,155.42
wcb_eco2,setup_slack_ns,0.050918
wcb_eco2,synth_cells,51547
wcb_eco2,timed_endpoints,61685
wcb_eco2,wire_length_um,717413
wcb_fast,bench_closed_wait_hit_lines,48
wcb_fast,bench_cycles,2048
wcb_fast,bench_drain_bytes_per_cycle,64
wcb_fast,bench_hit_lines_ahead_of_closed_max,8
wcb_fast,bench_hit_snoops_mixed_per_cycle,0.727
wcb_fast,bench_hit_snoops_per_cycle,0.727
wcb_fast,bench_snoops_per_cycle,1
wcb_fast,bench_steady_end_ns,2450
wcb_fast,bench_steady_start_ns,402
wcb_fast,bench_write_bytes_per_cycle,64
wcb_fast,cell_area_um2,10274.2
wcb_fast,core_area_um2,29087.1
wcb_fast,die_area_um2,30619.7
wcb_fast,excepted_endpoints,184
wcb_fast,exceptions,18
wcb_fast,hold_slack_ns,0.00904
wcb_fast,max_delays_ns,11
wcb_fast,period_ns,1
wcb_fast,power_mw,168.219
wcb_fast,setup_slack_ns,0.038884
wcb_fast,synth_cells,51299
wcb_fast,timed_endpoints,61689
wcb_fast,wire_length_um,692490
wcb_fix,bench_closed_wait_hit_lines,48
wcb_fix,bench_cycles,2048
wcb_fix,bench_drain_bytes_per_cycle,64
wcb_fix,bench_hit_lines_ahead_of_closed_max,8
wcb_fix,bench_hit_snoops_mixed_per_cycle,0.727
wcb_fix,bench_hit_snoops_per_cycle,0.727
wcb_fix,bench_snoops_per_cycle,1
wcb_fix,bench_steady_end_ns,2710.8
wcb_fix,bench_steady_start_ns,435.5
wcb_fix,bench_write_bytes_per_cycle,64
wcb_fix,cell_area_um2,10274.6
wcb_fix,core_area_um2,29087.1
wcb_fix,die_area_um2,30619.7
wcb_fix,excepted_endpoints,184
wcb_fix,exceptions,18
wcb_fix,hold_slack_ns,0.009949
wcb_fix,max_delays_ns,11.111
wcb_fix,period_ns,1.111
wcb_fix,power_mw,154.712
wcb_fix,setup_slack_ns,0.106022
wcb_fix,synth_cells,52045
wcb_fix,timed_endpoints,61721
wcb_fix,wire_length_um,703899
wcb_fix_fast,bench_closed_wait_hit_lines,48
wcb_fix_fast,bench_cycles,2048
wcb_fix_fast,bench_drain_bytes_per_cycle,64
wcb_fix_fast,bench_hit_lines_ahead_of_closed_max,8
wcb_fix_fast,bench_hit_snoops_mixed_per_cycle,0.727
wcb_fix_fast,bench_hit_snoops_per_cycle,0.727
wcb_fix_fast,bench_snoops_per_cycle,1
wcb_fix_fast,bench_steady_end_ns,2450
wcb_fix_fast,bench_steady_start_ns,402
wcb_fix_fast,bench_write_bytes_per_cycle,64
wcb_fix_fast,cell_area_um2,10274.6
wcb_fix_fast,core_area_um2,29087.1
wcb_fix_fast,die_area_um2,30619.7
wcb_fix_fast,excepted_endpoints,184
wcb_fix_fast,exceptions,18
wcb_fix_fast,hold_slack_ns,0.009949
wcb_fix_fast,max_delays_ns,11
wcb_fix_fast,period_ns,1
wcb_fix_fast,power_mw,168.282
wcb_fix_fast,setup_slack_ns,0.045292
wcb_fix_fast,synth_cells,52045
wcb_fix_fast,timed_endpoints,61721
wcb_fix_fast,wire_length_um,703899
wcb_metal,bench_closed_wait_hit_lines,48
wcb_metal,bench_cycles,2048
wcb_metal,bench_drain_bytes_per_cycle,64
wcb_metal,bench_hit_lines_ahead_of_closed_max,8
wcb_metal,bench_hit_snoops_mixed_per_cycle,0.727
wcb_metal,bench_hit_snoops_per_cycle,0.727
wcb_metal,bench_snoops_per_cycle,1
wcb_metal,bench_steady_end_ns,2710.8
wcb_metal,bench_steady_start_ns,435.5
wcb_metal,bench_write_bytes_per_cycle,64
wcb_metal,cell_area_um2,10301.6
wcb_metal,core_area_um2,29087.1
wcb_metal,die_area_um2,30619.7
wcb_metal,excepted_endpoints,184
wcb_metal,exceptions,18
wcb_metal,hold_slack_ns,0.01144
wcb_metal,max_delays_ns,11.111
wcb_metal,period_ns,1.111
wcb_metal,power_mw,155.424
wcb_metal,setup_slack_ns,0.05079
wcb_metal,synth_cells,51373
wcb_metal,timed_endpoints,61689
wcb_metal,wire_length_um,718497
wcb_spare,bench_cycles,2048
wcb_spare,bench_drain_bytes_per_cycle,64
wcb_spare,bench_hit_snoops_mixed_per_cycle,0.667
wcb_spare,bench_hit_snoops_per_cycle,0.727
wcb_spare,bench_snoops_per_cycle,1
wcb_spare,bench_steady_end_ns,2710.8
wcb_spare,bench_steady_start_ns,435.5
wcb_spare,bench_write_bytes_per_cycle,64
wcb_spare,cell_area_um2,10301.6
wcb_spare,core_area_um2,29087.1
wcb_spare,die_area_um2,30619.7
wcb_spare,eco_changed_share,0.00586379
wcb_spare,excepted_endpoints,184
wcb_spare,exceptions,18
wcb_spare,hold_slack_ns,0.01144
wcb_spare,max_delays_ns,11.111
wcb_spare,period_ns,1.111
wcb_spare,power_mw,155.421
wcb_spare,setup_slack_ns,0.050917
wcb_spare,synth_cells,51547
wcb_spare,timed_endpoints,61685
wcb_spare,wire_length_um,717661
