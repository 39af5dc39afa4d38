# ==========================================================================
# 5_1_grt.tcl
# Global route, repair on routed parasitics, antennas
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

open_stage 4_2_cts_repair
read_tree_constraints

# The platform's flat 0.25 on every layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file $report_dir/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_1_grt.before

# Repair with routed parasitics, hold with the same 10 ps as after the
# tree; moved cells are routed again
repair_design
set before [instance_names]
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct
set tree_hold_margin 10
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent $max_buffer_pct
mark_hold_buffers $before
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.congestion_repair.rpt

# ASAP7's technology LEF has no antenna rules, so a repair runs only if the
# check finds something
if {[check_antennas -report_file $report_dir/5_1_grt.antenna.rpt]} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement
}

estimate_parasitics -global_routing
save_stage 5_1_grt
report_stage 5_1_grt
report_stage_timing 5_1_grt
report_hold_buffers $report_dir/5_1_grt.hold.rpt
report_wire_length -net * -global_route -summary > $report_dir/5_1_grt.wire_length.rpt
