# ==========================================================================
# pins.tcl
# Pin sides and layers of slothbear_ldb
# ==========================================================================

# Port names matching any of the patterns
proc ports_like {patterns {exclude {}}} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name in $exclude} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# Issue, descriptor and freeze west; results north by port; memory east;
# AXI4-Lite, phase and scan south, with the clock at the middle
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set half [expr {$die_width / 2}]
set middle [expr {round($half / 0.432) * 0.432}]

# The issue and descriptor pins stay level with the presence, descriptor and
# generator logic in the south, up to the middle of the macro tier
set tier_middle 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set tier_middle [expr {$tier_middle + ([$box yMin] + [$box yMax]) / 2.0}]
        incr macro_count
    }
}
set tier_middle [expr {$tier_middle / $macro_count / [[ord::get_db_block] getDbUnitsPerMicron]}]
set_io_pin_constraint -region left:0-$tier_middle -pin_names [ports_like {core_* desc_*} core_clk]
set_io_pin_constraint -region top:0-$half -pin_names [ports_like res0_*]
set_io_pin_constraint -region top:$half-$die_width -pin_names [ports_like res1_*]
set_io_pin_constraint -region right:* -pin_names [ports_like mem_*]
set_io_pin_constraint -region bottom:* -pin_names [ports_like {s_axil_* axil_clk_phase scan_*}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.5} -force_to_die_boundary

place_pins -hor_layers $pin_layers_ew -ver_layers $pin_layers_ns \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
