# ==========================================================================
# slew.tcl
# Return data isolation: slew repair of the rerouted nets on the routed ECO
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/route_hazards.tcl

# The nets that 8_2_isolation_route routes again can come back longer
# (route.tcl). In run 21 two of them came back over the 320 ps transition
# limit at SS, where the routed ECO's extraction and sign-off agreed to the
# picosecond: the input buffer net of mem_ret1_data[142] (input10601,
# BUFx2, 34.7 fF, 369 ps at a bypass flop's D) and the output net of
# mem_addr[22]'s inverter (_064222_, INVx1, 22.5 fF, 337 ps). A driver
# with free sites to its right takes the next sizes of its own kind in
# place, so that no released cell moves. A net whose driver cannot grow in
# place takes a repeater halfway between its driver and its loads, placed
# with every other cell locked. Only the changed nets are routed again.
open_stage 8_3_isolation_setup
set block [ord::get_db_block]
set db [ord::get_db]
set routed_spef $build_dir/8_2_isolation_route.spef
estimate_parasitics -placement
read_extracted $routed_spef
read_tree_constraints
# Both corners are loaded, so axil_clk's latency mixes them (5_3_eco.tcl)
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]
report_stage_timing 8_4_isolation_slew.before

# A transition within 10% of the limit is repaired, since the new route
# of a repaired net is not the old one
set slew_limit  320
set slew_target [expr {0.9 * $slew_limit}]
set repeater_master BUFx4f_ASAP7_75t_L

# Load pins over the target at either corner, from the checker's own list
proc slew_violators {target} {
    set_max_transition $target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $::slew_limit [current_design]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            dict set pins $name 1
        } elseif {[regexp {VIOLATED} $line]} {
            error "slew: unread line of the slew report: $line"
        }
    }
    return [dict keys $pins]
}

proc pin_slew {pin} {
    set slew 0
    foreach edge {rise fall} {
        set value [get_property $pin slew_max_$edge]
        if {[string is double -strict $value]} {
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

# Worst transition over a net's load pins
proc net_load_slew {net} {
    set worst 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [pin_slew $pin])}]
    }
    return $worst
}

# Free width to the right of a cell in its row, up to the next cell
proc free_width {inst} {
    set box [$inst getBBox]
    set limit [[[ord::get_db_block] getCoreArea] xMax]
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o yMax] <= [$box yMin] || [$o yMin] >= [$box yMax]} continue
        if {[$o xMin] >= [$box xMin] && [$o xMin] < $limit} {
            set limit [$o xMin]
        }
    }
    return [expr {$limit - [$box xMin]}]
}

# Larger masters of a buffer's or inverter's own kind and threshold flavour
proc larger_masters {master_name} {
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> kind size - flavour]} {
        return {}
    }
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_${flavour}\$" $name -> other]} continue
            if {$other <= $size} continue
            lappend found [list $other [$master getWidth] $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 2}]
}

set before_masters {}
foreach inst [$block getInsts] {
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before_nets [net_signatures]
set before_names [instance_names]

set violators [slew_violators $slew_target]
puts "slew: [llength $violators] load pins over $slew_target ps"
set drivers {}
foreach name $violators {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
        error "slew: $name is over the target on a net without a driving cell pin"
    }
    dict set drivers [[sta::sta_to_db_inst [$driver instance]] getName] [get_full_name $net]
}

set resized 0
set repeaters 0
dict for {inst_name net_name} $drivers {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "slew: no instance $inst_name in the database"
    }
    set original [[$inst getMaster] getName]
    set net [get_nets $net_name]
    set before [net_load_slew $net]
    set room [free_width $inst]
    set chosen ""
    foreach name [larger_masters $original] {
        if {[[$db findMaster $name] getWidth] > $room} break
        replace_cell $inst_name $name
        if {[net_load_slew $net] <= $slew_target} {
            set chosen $name
            break
        }
    }
    if {$chosen ne ""} {
        incr resized
        puts "slew: $inst_name $original to $chosen in place, net $net_name [format %.1f $before] to [format %.1f [net_load_slew $net]] ps before its route"
        continue
    }
    replace_cell $inst_name $original

    # A repeater halfway between the driver and the centre of its loads
    set dbnet [sta::sta_to_db_net $net]
    set net_name [$dbnet getName]
    set loads {}
    set sx 0
    set sy 0
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [iterm_center $iterm] dx dy
            continue
        }
        lassign [iterm_center $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend loads $iterm
    }
    if {[$dbnet getBTerms] ne ""} {
        error "slew: $net_name reaches a port, which a repeater would cut off"
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    set x [expr {round(($dx + $cx) / 2.0)}]
    set y [expr {round(($dy + $cy) / 2.0)}]
    incr repeaters
    set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] slew_repeater_$repeaters]
    set out [odb::dbNet_create $block slew_repeater_${repeaters}_net]
    $out setSigType SIGNAL
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$repeater findITerm A] connect $dbnet
    [$repeater findITerm Y] connect $out
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts "slew: $net_name ([format %.1f $before] ps) split by slew_repeater_$repeaters ($repeater_master) at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um for [llength $loads] loads"
}
puts "slew: $resized drivers sized up in place, $repeaters repeaters added"

# ==========================================================================
# Placement of the repeaters and route of the changed nets
# ==========================================================================

if {$resized + $repeaters > 0} {
    # Every cell that was placed before stays where it is
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before_masters [$inst getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect

    unroute_changes $before_nets $before_names 0
    file delete -force $report_dir/8_4_isolation_slew.congestion.rpt
    global_route -verbose -congestion_report_file $report_dir/8_4_isolation_slew.congestion.rpt
    set markers [congestion_markers $report_dir/8_4_isolation_slew.congestion.rpt]
    if {$markers > 0} {
        error "slew: global route overflows in $markers cells"
    }
    set hazards [pin_hazard_nets]
    dict for {name point} $hazards {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "slew: wire end on a gcell line inside a pin of $name at $point, net routed again"
    }
    set_thread_count $route_threads
    detailed_route -output_drc $report_dir/8_4_isolation_slew.drc.rpt -drc_report_iter_step 5 -verbose 1
    check_antennas -report_file $report_dir/8_4_isolation_slew.antenna.rpt
    set_thread_count $threads
}

save_stage 8_4_isolation_slew
report_stage 8_4_isolation_slew

# ==========================================================================
# Timing and transitions on a fresh extraction
# ==========================================================================

read_extracted [extract_stage 8_4_isolation_slew]
read_tree_constraints
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]
report_stage_timing 8_4_isolation_slew
report_electrical $report_dir/8_4_isolation_slew.electrical.rpt
set left [slew_violators $slew_limit]
if {[llength $left]} {
    error "slew: [llength $left] load pins still over $slew_limit ps: [lrange $left 0 9]"
}
puts "slew: no load pin over $slew_limit ps after the route"
