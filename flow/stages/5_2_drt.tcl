# ==========================================================================
# 5_2_drt.tcl
# Detailed route
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

open_stage 5_1_grt
# Detailed route runs on 8 threads, the other stages on 4
set_thread_count 8

detailed_route -output_drc $report_dir/5_2_drt.drc.rpt \
    -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/5_2_drt.antenna.rpt

save_stage 5_2_drt
report_stage 5_2_drt
