# ==========================================================================
# 2_1_scan.tcl
# Netlist into the database, flops to scan flops
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl

set_thread_count $threads
read_abstracts
read_timing_libraries
read_verilog $build_dir/1_synth.v
link_design $design

replace_scan_flops

save_stage 2_1_scan
