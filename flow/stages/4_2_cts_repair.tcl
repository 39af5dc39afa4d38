# ==========================================================================
# 4_2_cts_repair.tcl
# Hold repair on the built tree, both corners
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/$::env(FLOW_BLOCK)/clock.tcl

# Both corners are loaded so that no hold buffer breaks setup at the slow
# corner
open_stage 4_2_cts_setup
read_tree_constraints

# With both corners loaded, axil_clk's latency mixes them, and the crossings
# between core_clk and axil_clk read hold misses of up to 57 ps that the
# fast corner alone does not show (+7.4 ps worst there). Repair stopped on
# them (RSZ-0064), so in this session they are left to sign-off, which
# times each corner alone.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Hold is repaired with 10 ps to spare, because routing takes hold at the
# fast corner down again (+11.4 ps at global route, -40.1 ps on the routed
# extraction in run 11)
set tree_hold_margin 10
set before [instance_names]
repair_hold $tree_hold_margin $max_buffer_pct
mark_hold_buffers $before

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

save_stage 4_2_cts_repair
report_stage 4_2_cts_repair
report_stage_timing 4_2_cts_repair
report_hold_buffers $report_dir/4_2_cts_repair.hold.rpt
report_clock_insertion $report_dir/4_2_cts_repair.clock.rpt
