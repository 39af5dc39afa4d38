# ==========================================================================
# 5_4_shift_hold.tcl
# Hold repair of the shift mode's port paths
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

# ==========================================================================
# Shift-mode timing of the routed layout
# ==========================================================================

# The shift mode measures every input against the mean arrival of all
# registers, and the functional mode measures the AXI4-Lite inputs against
# axil_clk's own registers, which the divider puts later. The AXI4-Lite
# write inputs were short of hold in shift mode alone (run 10 sign-off), so
# this session reads the shift constraints. Its cells are routed with the
# functional round's in 5_5_repair.
set routed_spef $build_dir/5_3_eco.spef

open_stage 5_3_eco
read_extracted $routed_spef
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
read_extracted $routed_spef
report_stage_timing 5_4_shift_hold.before

# ==========================================================================
# Repair
# ==========================================================================

set block [ord::get_db_block]
set before_names [instance_names]
set before_nets [net_signatures]
set before_masters {}
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Only paths from the AXI4-Lite inputs. Every other input and every
# register path has the same clock in both modes and is repaired in the
# functional sessions, where its setup is known. The shift clock's setup
# says nothing of the functional one, so every pin takes an HB1 (up to
# 120 ps at SS). The AXI4-Lite inputs arrive 1,250 ps before the end of
# axil_clk's period, and after placement the longest of their paths had
# 678 ps of functional setup slack.
set eco_hold_margin 10
set hold_cells_by_reserve {
    HB1xp67_ASAP7_75t_R 0
}
set before_hold [instance_names]
pin_hold_cells $eco_hold_margin $hold_cells_by_reserve 4 [get_ports -filter "direction == input" s_axil_*]
mark_hold_buffers $before_hold
report_stage_timing 5_4_shift_hold.repaired

legalize_changes $before_masters
unroute_changes $before_nets $before_names 1.0

global_route -end_incremental -congestion_report_file $report_dir/5_4_shift_hold.congestion.rpt

save_stage 5_4_shift_hold
report_hold_buffers $report_dir/5_4_shift_hold.hold.rpt
