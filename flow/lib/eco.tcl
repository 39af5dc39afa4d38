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
