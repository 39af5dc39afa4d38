# ==========================================================================
# eco.tcl
# Return data isolation on the routed layout of release 1.0
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/route_hazards.tcl
source flow/lib/fanout_tree.tcl
source eco/isolation/cones.tcl

set release_dir  $::env(ECO_RELEASE_BUILD)
set start_stage  5_7_hold_eco

# The scan chains are those of the release; no flop changes
file copy -force $release_dir/scan_chains.txt $build_dir/scan_chains.txt

# ==========================================================================
# Released layout, timed as sign-off reads it
# ==========================================================================

set_thread_count $threads
read_timing_libraries
read_db $release_dir/$start_stage.odb
set_routing_rules
set_dont_use $dont_use_cells
estimate_parasitics -placement
read_extracted $release_dir/$start_stage.spef
read_tree_constraints

# Both corners are loaded, so axil_clk's latency mixes them (5_3_eco.tcl)
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]
report_stage_timing 8_1_isolation.before

# ==========================================================================
# Gating cells from the patched netlist
# ==========================================================================

set buses {
    mem_ret0_data mem_ret0_valid 512
    mem_ret1_data mem_ret1_valid 512
}
set cones [gating_cones $build_dir/1_synth.v $buses]
puts "isolation: [dict size $cones] gated port bits in the patched netlist"

set db    [ord::get_db]
set block [ord::get_db_block]
set before_names [instance_names]
set before_nets [net_signatures]
set before_masters {}
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Each gate goes between its port and every cell that the port drove, so
# that an idle bus toggles only the short net from its pin. It starts at
# the pin and is legalized into the nearest free sites.
set core [$block getCoreArea]
foreach {bus valid width} $buses {
    set enable_net [odb::dbNet_create $block isolation_${valid}]
    set enable_pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set port "$bus\[$bit\]"
        lassign [dict get $cones $port] master_name data_pin enable_pin
        set master [$db findMaster $master_name]
        set port_net [[$block findBTerm $port] getNet]
        set gated [odb::dbNet_create $block isolation_${bus}_$bit]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $gated
        }

        set name isolation_${bus}_${bit}_gate
        set gate [odb::dbInst_create $block $master $name]
        set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
        $gate setLocation [expr {[$core xMax] - [$master getWidth]}] $y
        $gate setPlacementStatus PLACED
        [$gate findITerm $data_pin] connect $port_net
        [$gate findITerm $enable_pin] connect $enable_net
        [$gate findITerm Y] connect $gated
    }

    # The tree hangs from one root buffer beside the valid pin, so that the
    # valid's released net, whose path into the return checks had +35 ps of
    # setup at SS, takes one more input only. The enable arrives after the
    # data, and the data paths keep the hold cells of release 1.0, so the
    # tree's delay comes out of their setup slack: large buffers, two levels.
    set root_master [$db findMaster BUFx12f_ASAP7_75t_R]
    set root [odb::dbInst_create $block $root_master isolation_${valid}_root]
    set pin_box [[lindex [[$block findBTerm $valid] getBPins] 0] getBBox]
    $root setLocation [expr {[$core xMax] - [$root_master getWidth]}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$root_master getHeight] / 2}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [[$block findBTerm $valid] getNet]
    set root_net [odb::dbNet_create $block isolation_${valid}_enable]
    [$root findITerm Y] connect $root_net
    foreach iterm [$enable_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    odb::dbNet_destroy $enable_net
    build_fanout_tree $root_net BUFx6f_ASAP7_75t_R 16 BUFx12f_ASAP7_75t_R 8 isolation_${valid}
}
puts "isolation: [expr {[dict size [instance_names]] - [dict size $before_names]}] cells added"

# Only the new cells move
legalize_changes $before_masters
estimate_parasitics -placement
read_extracted $release_dir/$start_stage.spef
report_stage_timing 8_1_isolation.placed
report_electrical $report_dir/8_1_isolation.placed.electrical.rpt

# ==========================================================================
# Incremental route
# ==========================================================================

# The nets on the new cells' pins lose their wires, and so do the other
# nets of every cell within 1 um of one (run 07's DRT-1231, eco.tcl)
unroute_changes $before_nets $before_names 1.0
global_route -end_incremental -congestion_report_file $report_dir/8_1_isolation.congestion.rpt

set hazards [pin_hazard_nets]
dict for {name point} $hazards {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "isolation: [dict size $hazards] nets with a wire end on a gcell line inside a pin, routed again"

set_thread_count $route_threads
detailed_route -output_drc $report_dir/8_1_isolation.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/8_1_isolation.antenna.rpt
set_thread_count $threads

save_stage 8_1_isolation
report_stage 8_1_isolation

# ==========================================================================
# Timing after the round, on a fresh extraction
# ==========================================================================

read_extracted [extract_stage 8_1_isolation]
read_tree_constraints
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]
report_stage_timing 8_1_isolation
report_electrical $report_dir/8_1_isolation.electrical.rpt
