# ==========================================================================
# place.tcl
# Return data isolation on the routed layout of release 1.0: the gating
# cells placed, every released cell locked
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
report_stage_timing 8_1_isolation_place.before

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

# Each gate goes ahead of the fanout of its port, so that an idle bus
# toggles only the short nets at its pin. Release 1.0 put a hold cell
# (HB4xp67) first on 704 of the 1,024 data bits, most of them against the
# core's east edge, each driving one cell. There the gate goes after that
# hold cell, placed beside it:
# - Routing. A gate ahead of the hold cell stands west of it, since the
#   edge leaves no site between, and the bit's wires run east and back. In
#   run 19 the global route of that form overflowed 164 times in the pin
#   bands (1 or 2 tracks a cell over 22 to 24, on M2, M4 and M6); with the
#   gate after the hold cell it had no overflow.
# - Setup. The enable reaches the gate through its tree long after the data,
#   and both then pass the data's released hold cells, so the tree spends
#   the data's setup slack. In run 19, with 676 gates after the hold cell,
#   channel 1's worst path from mem_ret1_valid ran through a gate ahead of
#   two HB4xp67 (117 and 127 ps at SS) and had -48.5 ps at SS.
# The hold cell then still switches with an idle bus. A bit whose port
# drives anything else gets an input buffer at its pin and its gate beside
# it. Each added cell is legalized into the nearest free sites.
proc isolation_head {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} {
        return [list $port_net {}]
    }
    set cell [[lindex $loads 0] getInst]
    if {![regexp {^HB} [[$cell getMaster] getName]]} {
        return [list $port_net {}]
    }
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        }
    }
    if {[llength [$out getITerms]] != 2} {
        return [list $port_net {}]
    }
    return [list $out $cell]
}

# The tree's buffers are SLVT, since they lie on the enable paths only. The
# gates keep the synthesized LVT: on the data bits whose port drives a long
# wire to a repeater, the gate now drives that wire, and in run 19 the worst
# of them (mem_ret0_data[251]) kept +2.1 ps of hold at FF.

# The root drives its branches over one trunk. mem_ret1_valid's pin lies
# at y = 11.9 um and its branches at y = 116 to 138 um: in run 19 that
# trunk had 132 um of wire on M3 and M5, which took 45 ps at SS and left a
# 138 ps transition at the branches (61 ps in the branch). A trunk longer
# than trunk_span gets BUFx12f repeaters at equal steps on the line from the
# root to the branches' centre, the last one driving every branch.
set trunk_span 55.0
proc isolation_trunk {root root_net span prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    set loads {}
    set sx 0
    set sy 0
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads $iterm
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    lassign [$root getLocation] x0 y0
    set x1 [expr {$sx / [llength $loads]}]
    set y1 [expr {$sy / [llength $loads]}]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    set steps [expr {int(ceil($length / $span))}]
    if {$steps < 2} {
        puts "isolation: trunk of [$root_net getName] is [format %.1f $length] um, no repeater"
        return
    }
    set net $root_net
    for {set k 1} {$k < $steps} {incr k} {
        set repeater [odb::dbInst_create $block $master ${prefix}_trunk_$k]
        $repeater setLocation [expr {round($x0 + ($x1 - $x0) * $k / double($steps))}] \
            [expr {round($y0 + ($y1 - $y0) * $k / double($steps))}]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block ${prefix}_trunk_${k}_net]
        [$repeater findITerm Y] connect $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts "isolation: trunk of [$root_net getName] is [format %.1f $length] um, [expr {$steps - 1}] repeaters"
}

set core [$block getCoreArea]
set after_hold 0
set input_buffers 0
set input_master [$db findMaster BUFx2_ASAP7_75t_L]
foreach {bus valid width} $buses {
    set enable_net [odb::dbNet_create $block isolation_${valid}]
    set enable_pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        set port "$bus\[$bit\]"
        lassign [dict get $cones $port] master_name data_pin enable_pin
        set master [$db findMaster $master_name]
        lassign [isolation_head $port] head hold_cell
        set gated [odb::dbNet_create $block isolation_${bus}_$bit]
        foreach iterm [$head getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $gated
        }

        set name isolation_${bus}_${bit}_gate
        if {$hold_cell ne ""} {
            set gate [odb::dbInst_create $block $master $name]
            lassign [$hold_cell getLocation] x y
            $gate setLocation [expr {$x - [$master getWidth]}] $y
            incr after_hold
        } else {
            # At the pin the port meets an input buffer first, as sign-off's
            # port_buffers asks, and the gate, now driving the port's
            # released wire, is the AND2x4 twin: in run 19 the AND2x2 left
            # 324 ps of transition at SS at the end of mem_ret0_data[209]'s
            # wire (limit 320 ps; 164 ps from the port's driving cell in
            # release 1.0)
            regsub {^AND2x2_} $master_name AND2x4_ strong_name
            set master [$db findMaster $strong_name]
            set gate [odb::dbInst_create $block $master $name]
            set input [odb::dbInst_create $block $input_master isolation_${bus}_${bit}_input]
            set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
            set x [expr {[$core xMax] - [$input_master getWidth]}]
            $input setLocation $x $y
            $input setPlacementStatus PLACED
            $gate setLocation [expr {$x - [$master getWidth]}] $y
            [$input findITerm A] connect $head
            set head [odb::dbNet_create $block isolation_${bus}_${bit}_input_net]
            [$input findITerm Y] connect $head
            incr input_buffers
        }
        $gate setPlacementStatus PLACED
        [$gate findITerm $data_pin] connect $head
        [$gate findITerm $enable_pin] connect $enable_net
        [$gate findITerm Y] connect $gated
    }

    # The tree hangs from one root buffer beside the valid pin, so that the
    # valid's released net, whose path into the return checks had +35 ps of
    # setup at SS, takes one more input only. The enable arrives after the
    # data, and the data paths keep the hold cells of release 1.0, so the
    # tree's delay comes out of their setup slack: large buffers, two levels.
    set root_master [$db findMaster BUFx12f_ASAP7_75t_SL]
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
    build_fanout_tree $root_net BUFx6f_ASAP7_75t_SL 16 BUFx12f_ASAP7_75t_SL 8 isolation_${valid}
    isolation_trunk $root $root_net $trunk_span isolation_${valid}
}
puts "isolation: [expr {[dict size [instance_names]] - [dict size $before_names]}] cells added, $after_hold gates after the hold cell at their pin, $input_buffers input buffers"

# Only the new cells move
legalize_changes $before_masters
estimate_parasitics -placement
read_extracted $release_dir/$start_stage.spef
report_stage_timing 8_1_isolation_place
report_electrical $report_dir/8_1_isolation_place.electrical.rpt

# ==========================================================================
# Nets for the route stage
# ==========================================================================

# The nets whose pins changed, for the route stage. Their wires stay here,
# so that the route stage decides what it routes again.
set changed {}
dict for {name pins} [net_signatures] {
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
    lappend changed $name
}
set out [open $build_dir/8_1_isolation_place.changed_nets.txt w]
puts $out [join [lsort $changed] \n]
close $out
puts "isolation: [llength $changed] nets with changed pins"

save_stage 8_1_isolation_place
report_stage 8_1_isolation_place
