# ==========================================================================
# 5_7_hold_eco.tcl
# Hold by delay cells on the routed layout, routed incrementally
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/route_hazards.tcl

# ==========================================================================
# Timing as sign-off reads it
# ==========================================================================

# The swapped layout is extracted afresh, and its parasitics are read before
# the constraints. The port budgets count from the mean clock arrival at the
# registers, which the constraints take when they are read: read before the
# parasitics, as in 5_6_vt_swap, that arrival came from other wire delays,
# and the stage saw +0.7 ps of hold at FF where sign-off found -6.6 ps
# (run 14). Nets that this stage adds are timed from placement estimates
# until they are routed.
open_stage 5_6_vt_swap
set swapped_spef [extract_stage 5_6_vt_swap]
estimate_parasitics -placement
read_extracted $swapped_spef
read_tree_constraints

# Both corners are loaded, so axil_clk's latency mixes them (5_3_eco.tcl)
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]

report_stage_timing 5_7_hold_eco.before
report_electrical $report_dir/5_7_hold_eco.before.electrical.rpt

# ==========================================================================
# Delay cells
# ==========================================================================

set block [ord::get_db_block]
set before_names [instance_names]
set before_nets [net_signatures]
set before_masters {}
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# One delay cell at the pin of each endpoint within 8 ps of hold at either
# corner. The margin covers what the incremental route does to the wires
# beside the new cells. In run 14's swapped layout 16 endpoints were within
# 8 ps at FF, 82 within 10 ps and 4,250 within 15 ps.
set final_hold_margin 8
set final_hold_cells {
    HB1xp67_ASAP7_75t_R 150
    BUFx2_ASAP7_75t_R    50
}
set before_hold [instance_names]
pin_hold_cells $final_hold_margin $final_hold_cells 2
mark_hold_buffers $before_hold
report_stage_timing 5_7_hold_eco.repaired

# Only the new cells move. The nets on their pins lose their wires, and so
# do the other nets of every cell within 1 um of one (run 07's DRT-1231 on a
# neighbour's pin, eco.tcl).
legalize_changes $before_masters
unroute_changes $before_nets $before_names 1.0

global_route -end_incremental -congestion_report_file $report_dir/5_7_hold_eco.congestion.rpt

# Kept wires that would stop the incremental route with DRT-1231
set hazards [pin_hazard_nets]
dict for {name point} $hazards {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: wire end on a gcell line inside a pin of $name at $point, net routed again"
}
puts "eco: [dict size $hazards] nets with a wire end on a gcell line inside a pin"

# ==========================================================================
# Incremental detailed route
# ==========================================================================

# Every other wire stays as it was, so the extraction and the timing of the
# rest of the layout hold
set_thread_count $route_threads
detailed_route -output_drc $report_dir/5_7_hold_eco.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/5_7_hold_eco.antenna.rpt
set_thread_count $threads

save_stage 5_7_hold_eco
report_stage 5_7_hold_eco
report_hold_buffers $report_dir/5_7_hold_eco.hold.rpt

# ==========================================================================
# Timing after the round, on a fresh extraction
# ==========================================================================

# The constraints are read again on the new parasitics, as sign-off reads them
read_extracted [extract_stage 5_7_hold_eco]
read_tree_constraints
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]
report_stage_timing 5_7_hold_eco
report_electrical $report_dir/5_7_hold_eco.electrical.rpt
