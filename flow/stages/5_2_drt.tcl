# ==========================================================================
# 5_2_drt.tcl
# Detailed route
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

open_stage 5_1_grt slow
read_tree_constraints
estimate_parasitics -global_routing

# Detailed route only runs on a global route without overflow and with
# setup within 5% of the period. Otherwise the stage keeps the globally
# routed database, says so in its report, and sign-off's routing checks
# fail on it.
set overflow [expr {[congestion_markers $report_dir/5_1_grt.congestion.rpt]
    + [congestion_markers $report_dir/5_1_grt.incremental.rpt]}]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set gate [open $report_dir/5_2_drt.gate.rpt w]
puts $gate "overflow_gcells   $overflow"
puts $gate [format "setup_wns_ps      %.1f" $setup_wns]
if {$overflow == 0 && $setup_wns > -62.5} {
    puts $gate "detailed_route    run"
    close $gate

    set_thread_count $route_threads
    # The layers come from set_routing_layers (M2 to M7 for signals)
    detailed_route -output_drc $report_dir/5_2_drt.drc.rpt \
        -drc_report_iter_step 5 -verbose 1
    check_antennas -report_file $report_dir/5_2_drt.antenna.rpt
} else {
    puts $gate "detailed_route    HELD: global route overflow or setup short of 5% of the period"
    close $gate
}
puts [exec cat $report_dir/5_2_drt.gate.rpt]

save_stage 5_2_drt
report_stage 5_2_drt
