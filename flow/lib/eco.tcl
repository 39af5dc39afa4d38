# ==========================================================================
# eco.tcl
# Extraction, net signatures and reports of the ECO rounds
# ==========================================================================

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

# One delay cell in front of each pin short of hold at either corner, in
# rounds, placed where the pin is. Each pin takes the first of the cells
# whose setup reserve its setup slack keeps.
proc pin_hold_cells {margin cells rounds} {
    foreach {cell reserve} $cells {
        unset_dont_use [get_lib_cells $cell]
    }
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set short {}
        foreach path [find_timing_paths -path_delay min -group_path_count 20000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            dict set short [get_full_name $pin] $pin
        }
        set chosen {}
        set kept 0
        dict for {name pin} $short {
            set setup [get_property $pin slack_max]
            set choice ""
            foreach {cell reserve} $cells {
                if {$setup >= $reserve} {
                    set choice $cell
                    break
                }
            }
            if {$choice eq ""} {
                puts "hold round $round: no cell at $name, setup slack $setup"
                incr kept
                continue
            }
            lappend chosen $pin $choice
        }
        set failed 0
        foreach {pin cell} $chosen {
            if {[catch {insert_buffer -buffer_cell $cell -load_pins $pin \
                            -buffer_name hold_pin_$added -net_name hold_pin_net_$added} message]} {
                puts "hold round $round: no cell at [get_full_name $pin]: $message"
                incr failed
                continue
            }
            incr added
        }
        set inserted [expr {[llength $chosen] / 2 - $failed}]
        puts "hold round $round: [dict size $short] endpoints short, $inserted delay cells, $kept kept for setup, $failed failed"
        if {$inserted == 0} break
    }
    foreach {cell reserve} $cells {
        set_dont_use [get_lib_cells $cell]
    }
    return $added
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

# Only new and resized cells move in legalization
proc legalize_changes {before_masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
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
}

# Nets whose pins changed lose their wires, and so do the other nets of
# every cell on them. Detailed route stopped with DRT-1231 on an untouched
# pin of such a cell (u_ret.g_port[0].bypass_q[34]/SE, run 07), whose
# access the old wires of its neighbours blocked.
proc unroute_changes {before_nets before_names} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name pins} [net_signatures] {
        if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq $pins} continue
        dict set changed $name 1
        foreach iterm [[$block findNet $name] getITerms] {
            foreach other [[$iterm getInst] getITerms] {
                set net [$other getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set changed [$net getName] 1
                }
            }
        }
    }
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [expr {[dict size [instance_names]] - [dict size $before_names]}] cells added, [dict size $changed] nets to route"
}

proc unroute_all {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "eco: wires of $count nets removed, guides kept"
}
