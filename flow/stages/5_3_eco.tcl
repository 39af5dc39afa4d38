# ==========================================================================
# 5_3_eco.tcl
# Repair on the extracted routed layout
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

# ==========================================================================
# Routed timing
# ==========================================================================

set routed_spef [extract_stage 5_2_drt]

# The SDC's port budgets count from the register whose arrival is nearest
# the mean, and that register is chosen when the SDC is read. The SPEF is
# read first, as sign-off does, so that the same register is chosen; read
# after the SDC, the reference came out 8 ps late at the fast corner and
# this round passed hold misses at the return inputs that sign-off then
# found (run 06). A load that the SDC sets is timed only once the SPEF is
# read again.
open_stage 5_2_drt
read_extracted $routed_spef
read_tree_constraints

# With both corners loaded, axil_clk's latency mixes them and the crossings
# between core_clk and axil_clk read misses that neither corner has alone
# (4_2_cts_repair.tcl). They are left out of this session's repair only;
# sign-off times them at each corner alone.
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]

# The resizer times a net that it changes from the source of the last
# estimate, and a SPEF is no such source, so a changed net was timed with
# no wire at all. Hold repair then put delay cells at the return ports,
# each driving a whole routed wire to its bank at 600 ps of slew (run 07).
# Every net is estimated from placement first and the SPEF read on top, so
# only the nets that a move changes fall back to placement estimates.
estimate_parasitics -placement
read_extracted $routed_spef
report_stage_timing 5_3_eco.before
report_electrical $report_dir/5_3_eco.before.electrical.rpt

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

# Slew first: scan enable's buffer tree was last sized on placement
# estimates, and its routed branches reach 0.68 ns at the slow corner
repair_design -slew_margin 10 -cap_margin 10

# No setup repair. A cell that the resizer changes is timed from placement
# until it is routed again, and on this layout the estimate falls short of
# the extraction on long nets by 1.2 to 2.9 times in load. Repair on that
# view took setup from -24.7 to -190.9 ps (run 08), and with wires estimated
# at 1.8 times the platform's values it ran for over 15 minutes with no
# better pass (run 09).

# Hold with delay cells in front of the short endpoints' own pins, 10 ps
# to spare as at the tree. Hold repair puts its cells at the driver, and in
# runs 07 and 08 each of them then drove a whole routed return wire to its
# bank, which the placement estimate put at less than half of its
# extracted load. A resized cell loses the estimates of its nets, so a pin
# that is still short takes one more cell in the next round. An HB1 adds
# up to 120 ps at the slow corner, so a pin with less setup slack than
# 150 ps takes a BUFx2 (about 25 ps) instead, and one with less than 50 ps
# takes none.
set eco_hold_margin 10
set hold_cells_by_reserve {
    HB1xp67_ASAP7_75t_R 150
    BUFx2_ASAP7_75t_R    50
}
set before_hold [instance_names]
pin_hold_cells $eco_hold_margin $hold_cells_by_reserve 4
mark_hold_buffers $before_hold
report_stage_timing 5_3_eco.repaired

# Hand edits on the routed database, if any
source flow/$::env(FLOW_BLOCK)/eco.tcl

legalize_changes $before_masters
unroute_changes $before_nets $before_names

global_route -end_incremental -congestion_report_file $report_dir/5_3_eco.congestion.rpt

# Every signal and clock net is routed again on its guides. Routed around
# the untouched wires, the round stopped with DRT-1231 on the SI pin of a
# flop beside new delay cells, although its other nets were routed again
# too (run 10, and run 07 before the change of a919a9d).
unroute_all

# ==========================================================================
# Detailed route of the changed nets
# ==========================================================================

set_thread_count $route_threads
detailed_route -output_drc $report_dir/5_3_eco.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/5_3_eco.antenna.rpt
set_thread_count $threads

save_stage 5_3_eco
report_stage 5_3_eco
report_hold_buffers $report_dir/5_3_eco.hold.rpt

# ==========================================================================
# Timing after the round, on a fresh extraction
# ==========================================================================

read_extracted [extract_stage 5_3_eco]
report_stage_timing 5_3_eco
report_electrical $report_dir/5_3_eco.electrical.rpt
