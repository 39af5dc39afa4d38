name,figure,value
slothbear_ldb,bench_cycles,3103
slothbear_ldb,bench_freeze_cycles,0
slothbear_ldb,bench_idle_end_ns,2654
slothbear_ldb,bench_idle_start_ns,154
slothbear_ldb,bench_line_reads_per_kcycle,2000
slothbear_ldb,bench_line_writes_per_kcycle,2000
slothbear_ldb,bench_present_latency_cycles,5
slothbear_ldb,bench_workload_end_ns,3564
slothbear_ldb,bench_workload_start_ns,189
slothbear_ldb,cell_area_um2,9450
slothbear_ldb,core_area_um2,23585.6
slothbear_ldb,die_area_um2,24931.1
slothbear_ldb,excepted_endpoints,0
slothbear_ldb,exceptions,1
slothbear_ldb,hold_slack_ns,0.007597
slothbear_ldb,period_ns,1.25
slothbear_ldb,power_mw,135.054
slothbear_ldb,setup_slack_ns,0.007088
slothbear_ldb,synth_cells,69942
slothbear_ldb,timed_endpoints,47648
slothbear_ldb,wire_length_um,582203
slothbear_ldb-isolation,bench_cycles,3103
slothbear_ldb-isolation,bench_freeze_cycles,0
slothbear_ldb-isolation,bench_idle_end_ns,2654
slothbear_ldb-isolation,bench_idle_start_ns,154
slothbear_ldb-isolation,bench_line_reads_per_kcycle,2000
slothbear_ldb-isolation,bench_line_writes_per_kcycle,2000
slothbear_ldb-isolation,bench_present_latency_cycles,5
slothbear_ldb-isolation,bench_workload_end_ns,3564
slothbear_ldb-isolation,bench_workload_start_ns,189
slothbear_ldb-isolation,cell_area_um2,9594.47
slothbear_ldb-isolation,core_area_um2,23585.6
slothbear_ldb-isolation,die_area_um2,24931.1
slothbear_ldb-isolation,excepted_endpoints,0
slothbear_ldb-isolation,exceptions,1
slothbear_ldb-isolation,hold_slack_ns,0.002374
slothbear_ldb-isolation,period_ns,1.25
slothbear_ldb-isolation,power_mw,136.058
slothbear_ldb-isolation,setup_slack_ns,0.008208
slothbear_ldb-isolation,synth_cells,70633
slothbear_ldb-isolation,timed_endpoints,47648
slothbear_ldb-isolation,wire_length_um,595910
