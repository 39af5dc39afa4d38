# ==========================================================================
# 4_2_cts_repair.tcl
# Setup and hold repair on the built tree
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/$::env(FLOW_BLOCK)/clock.tcl

open_stage 4_1_cts
read_tree_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage_timing 4_2_cts_repair.before

# Setup at the slow corner, then hold at both. Hold is repaired with 10 ps
# to spare, since hold inside a block reads 4 to 6 ps worse in the
# integrated design's flat timing.
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct
set tree_hold_margin 10
set before [instance_names]
repair_timing -hold -hold_margin $tree_hold_margin -max_buffer_percent $max_buffer_pct
mark_hold_buffers $before

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

save_stage 4_2_cts_repair
report_stage 4_2_cts_repair
report_hold_buffers $report_dir/4_2_cts_repair.hold.rpt
report_clock_insertion $report_dir/4_2_cts_repair.clock.rpt
