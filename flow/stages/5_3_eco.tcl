# ==========================================================================
# 5_3_eco.tcl
# Repair on the extracted routed layout
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

# Signature of every signal net: its pins with their cells, masters and
# places. A net whose signature changes loses its wires and is routed again.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc extract_stage {name} {
    global build_dir
    set spef $build_dir/$name.spef
    exec env FLOW_EXTRACT_DB=$build_dir/$name.odb FLOW_EXTRACT_SPEF=$spef \
        openroad -no_init -no_splash -exit flow/stages/extract.tcl >@ stdout 2>@ stderr
    return $spef
}

proc report_electrical {file} {
    sta::redirect_file_begin $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

proc read_extracted {spef} {
    foreach corner $::loaded_corners {
        read_spef -corner $corner $spef
    }
}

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
# to a macro takes several delay cells.
set eco_hold_margin 10
set before_hold [instance_names]
repair_hold $eco_hold_margin $max_buffer_pct
mark_hold_buffers $before_hold

# Hand edits on the routed database, if any
source flow/$::env(FLOW_BLOCK)/eco.tcl

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_masters $name]} continue
    if {[dict get $before_masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets whose pins changed lose their wires
set after_nets [net_signatures]
set rerouted 0
dict for {name pins} $after_nets {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: [expr {[dict size [instance_names]] - [dict size $before_names]}] cells added, $rerouted nets to route"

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
