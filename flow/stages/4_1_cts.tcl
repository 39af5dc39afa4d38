# ==========================================================================
# 4_1_cts.tcl
# Clock tree from core_clk with macros on the register tree
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source /opt/signoff/sdc.tcl

open_stage 3_5_place_dp
read_flow_constraints

source flow/$::env(FLOW_BLOCK)/clock.tcl

set block [ord::get_db_block]

# Strong clock gates
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr swapped
    }
}
puts "clock gates: $swapped swapped to $clock_gate_cell"

# Macro clock pins off the tree while it is built
set core_clock_net [$block findNet core_clk]
set macro_connections {}
foreach inst [macro_insts] {
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $core_clock_net} {
            error "clock: [$inst getName]/$pin is not on core_clk"
        }
        $iterm disconnect
        dict lappend macro_connections [$inst getName] $pin
    }
}

# Tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
    -sink_clustering_enable -repair_clock_nets -apply_ndr $clock_ndr

# Register tree delay, root and divider gates, then macros on the tree
set_propagated_clock [all_clocks]
set record [open $report_dir/4_1_cts.hang.txt w]
trim_register_delay $register_target $record
hang_gates $root_gates core_clk $clock_target $record
foreach {root gates} $leaf_gates {
    hang_gates $gates $root $clock_target $record
}

# Flops clocked straight from a root gate's tree sat behind the delay that
# the tree builder put in to meet the leaf gates, 35 ps after the rest of
# their unit once the leaf gates had moved up (run 07). That delay is taken
# out first, and their buffers are then hung on the target. Runs 12 and 13
# hung the generators' leaf buffers alone, 30 ps each, and their request
# flops came out 364 ps (run 12, sign-off) and 361 ps (run 13, detailed
# route) late.
foreach root [dict keys $leaf_gates] {
    trim_branch_delay $root $clock_target $record
    hang_gates [flop_buffers $root] $root $clock_target $record
}

# Leaf gates on the register tree (presence, descriptor and register file)
# sit a gate and a subtree below the ungated flops, and came out 40 ps
# after them. They move up the tree in the same way.
set tree_nets {}
foreach entry [ungated_tree_drivers $core_clock_net] {
    dict set tree_nets [[lindex $entry 1] getName] 1
}
set register_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $tree_nets [$net getName]]} continue
    set name [$inst getName]
    if {[string map {\\ {}} $name] in [concat $root_gates [list $divider_gate]]} continue
    lappend register_gates [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}
hang_gates $register_gates core_clk $clock_target $record

# The moved gates load the top of the register tree, which made it 32 ps
# slower (run 07), so its delay chain is trimmed again
trim_register_delay $register_target $record
hang_divider_gate $divider_gate $divider_delay $clock_target $record
hang_macro_clocks $macro_connections $clock_buffer $macro_clock_lead \
    $macro_branch_delay $record
close $record
puts [exec cat $report_dir/4_1_cts.hang.txt]

detailed_placement
check_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

save_stage 4_1_cts
report_stage 4_1_cts
report_clock_insertion $report_dir/4_1_cts.clock.rpt
