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

# Setup by sizing and threshold swaps only. A net that a move touches
# loses its extracted parasitics and is timed without wire, so the round
# read +5 ps where the next extraction gave -56 ps (run 06). It aims 50 ps
# high for that reason, and leaves out the moves that make new nets.
set eco_setup_margin 50
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning \
    -max_buffer_percent $max_buffer_pct

# Hold with the delay cells, 10 ps to spare as at the tree. A return input
# to a macro takes several delay cells, and repair stopped with RSZ-0064
# after one on each, still 21 ps short (run 07). Every endpoint that is then
# still short gets a delay cell in front of its own pin, as long as its
# setup slack keeps 60 ps.
set eco_hold_margin 10
set hold_cell       HB4xp67_ASAP7_75t_L
set setup_reserve   60
set before_hold [instance_names]
repair_hold $eco_hold_margin $max_buffer_pct
set added 0
foreach round {1 2 3} {
    set names {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 4000 \
                      -endpoint_path_count 1 -slack_max 0] {
        lappend names [get_full_name [get_property $path endpoint]]
    }
    set inserted 0
    foreach name $names {
        set pin [get_pins $name]
        if {[get_property $pin slack_max] < $setup_reserve} continue
        if {[catch {insert_buffer -buffer_cell $hold_cell -load_pins $pin \
                        -buffer_name hold_eco_$added -net_name hold_eco_net_$added} message]} {
            puts "hold round $round: no delay cell at $name: $message"
            continue
        }
        incr added
        incr inserted
    }
    puts "hold round $round: [llength $names] endpoints short, $inserted delay cells"
    if {$inserted == 0} break
}
mark_hold_buffers $before_hold

# Hand edits on the routed database, if any
source flow/$::env(FLOW_BLOCK)/eco.tcl

legalize_changes $before_masters
unroute_changes $before_nets $before_names

global_route -end_incremental -congestion_report_file $report_dir/5_3_eco.congestion.rpt

# ==========================================================================
# Detailed route of the changed nets
# ==========================================================================

set_thread_count 12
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
