# ==========================================================================
# 5_5_repair.tcl
# Setup, slew and hold repair on the rerouted layout
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

# ==========================================================================
# Timing of the rerouted layout
# ==========================================================================

# 5_3_eco routes every net again, so its repairs were judged on wires that
# no longer exist. This round starts from that stage's own extraction and
# routes only what it changes, with the shift round's cells. The few nets
# that the shift round changed take that extraction's old wires until they
# are routed.
set routed_spef $build_dir/5_3_eco.spef

open_stage 5_4_shift_hold
read_extracted $routed_spef
read_tree_constraints

# Both corners are loaded, so axil_clk's latency mixes them (5_3_eco.tcl)
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]

estimate_parasitics -placement
read_extracted $routed_spef
report_stage_timing 5_5_repair.before
report_electrical $report_dir/5_5_repair.before.electrical.rpt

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

# Setup by threshold swap alone, 5 ps to spare. Sizing or buffering would
# change wires, and a changed net is timed from placement estimates, which
# fall short of this layout's extraction on long nets (run 08).
set eco_setup_margin 5
swap_setup_vt $eco_setup_margin 4 $routed_spef
report_stage_timing 5_5_repair.swapped

# The swaps leave the estimator's record of changed nets behind the SPEF
# that was read over them, and repair_design then stops (EST-0104). Every
# net is estimated again and the SPEF read on top, as at the start.
estimate_parasitics -placement
read_extracted $routed_spef

# Slew with 30% to spare. The nets that this splits are timed from
# placement until they are routed. In run 10 the routed wires of such nets
# came out up to 44% over the limit, and in run 12 a net split here with
# 20% to spare (59 loads on a BUFx16f) came out at 323 ps.
repair_design -slew_margin 30 -cap_margin 20

# Hold as in 5_3_eco, with delay cells at the short endpoints' own pins
set eco_hold_margin 10
set hold_cells_by_reserve {
    HB1xp67_ASAP7_75t_R 150
    BUFx2_ASAP7_75t_R    50
}
set before_hold [instance_names]
pin_hold_cells $eco_hold_margin $hold_cells_by_reserve 4
mark_hold_buffers $before_hold
report_stage_timing 5_5_repair.repaired

legalize_changes $before_masters
unroute_changes $before_nets $before_names 1.0

global_route -end_incremental -congestion_report_file $report_dir/5_5_repair.congestion.rpt

# Every net is routed again on its guides, as in 5_3_eco. Routed around the
# kept wires, with those of every cell within 1 um of a change removed, the
# round stopped in its third iteration with DRT-1231 on
# u_readout0.extend_line_q[211]/D (run 11).
unroute_all

# ==========================================================================
# Detailed route of the changed nets
# ==========================================================================

set_thread_count $route_threads
detailed_route -output_drc $report_dir/5_5_repair.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/5_5_repair.antenna.rpt
set_thread_count $threads

save_stage 5_5_repair
report_stage 5_5_repair
report_hold_buffers $report_dir/5_5_repair.hold.rpt

# ==========================================================================
# Timing after the round, on a fresh extraction
# ==========================================================================

read_extracted [extract_stage 5_5_repair]
report_stage_timing 5_5_repair
report_electrical $report_dir/5_5_repair.electrical.rpt
