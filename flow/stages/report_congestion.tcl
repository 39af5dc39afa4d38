# ==========================================================================
# report_congestion.tcl
# Trial global route of the placed design for its congestion map
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage 3_5_place_dp
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# The per-layer usage and overflow table goes to the stage report; the
# congestion file is written only where edges overflow
tee -file $report_dir/3_5_place_dp.congestion.rpt [list \
    global_route -allow_congestion -verbose -congestion_iterations 30 \
        -congestion_report_file $report_dir/3_5_place_dp.overflow.rpt]
