# ==========================================================================
# openroad.tcl
# Library loading, stage databases and reports
# ==========================================================================

# Technology, cell and macro abstracts for a session that starts from a netlist
proc read_abstracts {} {
    global tech_lef vt_flavours macro_lef
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef [vt_lef $vt]
    }
    read_lef $macro_lef
}

# Slow and fast corners, or one of them, with the macro's typical view in
# each
proc read_timing_libraries {{corners {slow fast}}} {
    global vt_flavours macro_lib
    suppress_message STA 1212
    suppress_message STA 1111
    define_corners {*}$corners
    set ::loaded_corners $corners
    foreach corner $corners {
        set suffix [dict get {slow SS fast FF} $corner]
        foreach vt $vt_flavours {
            foreach lib [vt_libs $vt $suffix] {
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $macro_lib
    }
}

# Parasitic estimates and routing layers
proc set_routing_rules {} {
    global platform_dir min_route_layer max_route_layer min_clock_layer
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_route_layer-$max_route_layer
    set_routing_layers -clock $min_clock_layer-$max_route_layer
}

# The functional constraints with scan enable left free, so that shift
# paths are timed and get hold repair in the flow. Its setup belongs to the
# 10 ns shift clock, which sign-off times in shift mode; at the functional
# period setup repair cloned and rebuffered its 8,000-load tree (run 11).
proc read_flow_constraints {} {
    global func_sdc scan_enable
    read_sdc $func_sdc
    unset_case_analysis [get_ports $scan_enable]
    set_false_path -setup -from [get_ports $scan_enable]
}

proc open_stage {name {corners {slow fast}}} {
    global build_dir threads dont_use_cells
    set_thread_count $threads
    read_timing_libraries $corners
    read_db $build_dir/$name.odb
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_rules
    }
    set_dont_use $dont_use_cells
}

# Hold repair with the delay cells allowed, barred again afterwards so
# that setup repair never picks them
proc repair_hold {margin max_buffer_pct} {
    global hold_cells
    set cells [get_lib_cells $hold_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $max_buffer_pct
    set_dont_use $cells
}

# New cells join the supply nets before every save
proc save_stage {name} {
    global build_dir
    global_connect
    write_db $build_dir/$name.odb
}

# Standard-cell area, macro area and counts straight from the database
proc cell_area_summary {} {
    set cells 0
    set cell_area 0.0
    set macros 0
    set macro_area 0.0
    set taps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    return [dict create cells $cells cell_area $cell_area macros $macros \
        macro_area $macro_area taps $taps]
}

# Slack, area and cell figures of a stage; the timing is the flow's view
# (functional mode with scan enable free) until a mode report is asked for
proc report_stage {name} {
    global report_dir
    set file $report_dir/$name.rpt
    set summary [cell_area_summary]
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set utilization [expr {([dict get $summary cell_area] + [dict get $summary macro_area]) / $core_area}]

    set out [open $file w]
    puts $out "stage            $name"
    puts $out "cells            [dict get $summary cells]"
    puts $out "taps             [dict get $summary taps]"
    puts $out "macros           [dict get $summary macros]"
    puts $out [format "cell_area_um2    %.1f" [dict get $summary cell_area]]
    puts $out [format "macro_area_um2   %.1f" [dict get $summary macro_area]]
    puts $out [format "core_area_um2    %.1f" $core_area]
    puts $out [format "utilization      %.3f" $utilization]
    if {[sta::network_leaf_instance_count] > 0 && [llength [all_clocks]] > 0} {
        puts $out [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        puts $out [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
        puts $out [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    close $out
    puts [exec cat $file]
    report_cell_usage -file $report_dir/$name.cells.rpt
}
