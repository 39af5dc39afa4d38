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
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tier_middle 0.0
set tier_bottom 1e9
set tier_top 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set tier_middle [expr {$tier_middle + ([$box yMin] + [$box yMax]) / 2.0}]
        set tier_bottom [expr {min($tier_bottom, [$box yMin] / double($dbu))}]
        set tier_top [expr {max($tier_top, [$box yMax] / double($dbu))}]
        incr macro_count
    }
}
set tier_middle [expr {$tier_middle / $macro_count / $dbu}]
set die_height [expr {[$die dy] / double($dbu)}]

# No memory pin faces the macro tier. Over the tier only M6 runs east to
# west, and the return bits and their hold buffers overflowed it (run 03).
# Port 1's return data enters above the tier, next to its bank's channels
# and its read-out. Port 0's return data, every return tag, valid and ready,
# and the requests enter below it, next to the return checks, presence and
# request issue.
set tier_gap 2.16
set east_north [format "%.3f-%.3f" [expr {$tier_top + $tier_gap}] $die_height]
set east_south [format "0-%.3f" [expr {$tier_bottom - $tier_gap}]]
set_io_pin_constraint -region left:0-$tier_middle -pin_names [ports_like {core_* desc_*} core_clk]
set_io_pin_constraint -region top:0-$half -pin_names [ports_like res0_*]
set_io_pin_constraint -region top:$half-$die_width -pin_names [ports_like res1_*]
set_io_pin_constraint -region right:$east_north -pin_names [ports_like mem_ret1_data*]
set_io_pin_constraint -region right:$east_south -pin_names [ports_like mem_* [ports_like mem_ret1_data*]]
set_io_pin_constraint -region bottom:* -pin_names [ports_like {s_axil_* axil_clk_phase scan_*}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.5} -force_to_die_boundary

place_pins -hor_layers $pin_layers_ew -ver_layers $pin_layers_ns \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
