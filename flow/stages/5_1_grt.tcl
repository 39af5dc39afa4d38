# ==========================================================================
# 5_1_grt.tcl
# Global route, repair on routed parasitics, antennas
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

open_stage 4_2_cts_repair slow
read_tree_constraints

# The router takes the trunk's non-default rule off one net for each 15
# rounds that end with overflow, which did not end in 35 minutes. The rule
# is taken off every clock net beforehand.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The platform's flat 0.25 on every layer. Congestion is allowed through
# so that the report shows where the overflow lies; with 50 rounds and no
# such exit the router had not ended after 25 minutes.
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
file delete -force $report_dir/5_1_grt.congestion.rpt $report_dir/5_1_grt.incremental.rpt
global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file $report_dir/5_1_grt.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_1_grt.before

# Electrical and setup repair on the routed estimates; the nets that they
# change are routed again. Setup reads 64 ps worse than on the placement's
# estimates (a request arbiter path with BUFx2 driving 20 loads), and slew
# still reads about a third under the detailed route's (scan enable leaves
# at 486 ps here and 688 ps on the extraction in run 11), so slew keeps a
# margin of 30%.
set route_slew_margin 30
set route_cap_margin  20

# The electrical repair legalizes and routes its nets before setup repair
# starts. Inside one incremental pass with setup repair, the pass ended
# with GRT-0229 (an edge usage of 65535).
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.incremental.rpt
estimate_parasitics -global_routing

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
