name,figure,value
jfe_chip,bench_cycles,2597
jfe_chip,bench_cycles_per_stack_entry,0.5
jfe_chip,bench_trap_cycles,5
jfe_chip,bench_uops_per_cycle,1
jfe_chip,bench_uops_per_cycle_seven_byte_groups,0.5926
jfe_chip,bench_workload_end_ns,1.04345e+06
jfe_chip,bench_workload_start_ns,995000
jfe_chip,cell_area_um2,592409
jfe_chip,core_area_um2,3.07287e+06
jfe_chip,die_area_um2,5.9049e+06
jfe_chip,excepted_endpoints,25340
jfe_chip,exceptions,32
jfe_chip,hold_slack_ns,0.039052
jfe_chip,max_delays_ns,110
jfe_chip,period_ns,10
jfe_chip,power_mw,17.0211
jfe_chip,setup_slack_ns,0.567013
jfe_chip,synth_cells,28504
jfe_chip,timed_endpoints,46184
jfe_chip,wire_length_um,3.20518e+06
jfe_chip_eco,bench_cycles,2597
jfe_chip_eco,bench_cycles_per_stack_entry,0.5
jfe_chip_eco,bench_trap_cycles,5
jfe_chip_eco,bench_uops_per_cycle,1
jfe_chip_eco,bench_uops_per_cycle_seven_byte_groups,0.5926
jfe_chip_eco,bench_workload_end_ns,1.04345e+06
jfe_chip_eco,bench_workload_start_ns,995000
jfe_chip_eco,cell_area_um2,606679
jfe_chip_eco,core_area_um2,3.07287e+06
jfe_chip_eco,die_area_um2,5.9049e+06
jfe_chip_eco,excepted_endpoints,17235
jfe_chip_eco,exceptions,27
jfe_chip_eco,hold_slack_ns,0.088047
jfe_chip_eco,max_delays_ns,130
jfe_chip_eco,period_ns,10
jfe_chip_eco,power_mw,30.8538
jfe_chip_eco,setup_slack_ns,0.023992
jfe_chip_eco,synth_cells,32580
jfe_chip_eco,timed_endpoints,27901
jfe_chip_eco,wire_length_um,3.49102e+06
jfe_chip_r13,bench_cycles,2597
jfe_chip_r13,bench_cycles_per_stack_entry,0.5
jfe_chip_r13,bench_trap_cycles,5
jfe_chip_r13,bench_uops_per_cycle,1
jfe_chip_r13,bench_uops_per_cycle_seven_byte_groups,0.5926
jfe_chip_r13,bench_workload_end_ns,1.04345e+06
jfe_chip_r13,bench_workload_start_ns,995000
jfe_chip_r13,cell_area_um2,625654
jfe_chip_r13,core_area_um2,3.07287e+06
jfe_chip_r13,die_area_um2,5.9049e+06
jfe_chip_r13,excepted_endpoints,17235
jfe_chip_r13,exceptions,27
jfe_chip_r13,hold_slack_ns,0.087919
jfe_chip_r13,max_delays_ns,130
jfe_chip_r13,period_ns,10
jfe_chip_r13,power_mw,31.437
jfe_chip_r13,setup_slack_ns,0.138177
jfe_chip_r13,synth_cells,32380
jfe_chip_r13,timed_endpoints,27901
jfe_chip_r13,wire_length_um,3.50732e+06
