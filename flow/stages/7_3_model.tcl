# ==========================================================================
# 7_3_model.tcl
# Liberty timing model of the block at one corner
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

# One corner in the session: with several loaded, the fast view takes the
# slow clock-to-output and hides hold at the top
set corner $::env(FLOW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set handoff $build_dir/handoff

# Libraries of the corner, the sequential ones from 7_1_extract
set_thread_count $threads
suppress_message STA 1212
suppress_message STA 1111
foreach vt $vt_flavours {
    foreach lib [vt_libs $vt $suffix] {
        if {[string match *_SEQ_* $lib]} {
            set lib $build_dir/objects/[file tail $lib]
        }
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_db $build_dir/final.odb
read_spef $handoff/${design}_$corner.spef

# ==========================================================================
# Model constraints
# ==========================================================================

# The hand-off SDC of the functional mode without driving cells, which
# would count the clock port's driver into every arc. A clock defined on an
# inner pin gives its ports no arcs, so axil_clk and its lines are left out
# and the AXI4-Lite ports are timed against core_clk through the divider's
# gate, which reaches their registers at the same latency. The model holds
# no uncertainty, and write_timing_model sets port delays and loads aside.
set in [open $handoff/func_$corner.sdc]
set text [read $in]
close $in
set generated [lmap {match name} [regexp -all -inline {create_generated_clock -name (\S+)} $text] {set name}]
set kept {}
foreach line [split $text \n] {
    if {[regexp {^(set_driving_cell|set_clock_uncertainty|set_input_delay|set_output_delay|set_load)\M} $line]} {
        continue
    }
    if {[llength $generated] && [regexp "\\m([join $generated |])\\M" $line]} {
        continue
    }
    lappend kept $line
}
set model_sdc $handoff/model_$corner.sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $model_sdc
file delete $model_sdc

# Scan enable is timed as data, as in the shift mode, so that the chip can
# time its change between shift and capture against its own scan clock
unset_case_analysis [get_ports $scan_enable]

if {[llength [all_clocks]] != 1} {
    error "the model constraints hold [llength [all_clocks]] clocks, not one"
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

# ==========================================================================
# Model
# ==========================================================================

# write_timing_model sets the SDC's derates aside, so its setup and hold
# are those of an underated block, 20 to 40 ps short of flat timing at SS.
# Each check is written again from the derated required time at its port,
# with every input at 0 ps against the clock. The clock-to-output arcs stay
# underated, because the chip's own derates apply to them.
# An input that drives nothing or is held by case analysis reads 0 ps of
# slack
proc port_is_timed {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set pin [sta::get_port_pin_error pin $port]
    return [expr {[llength [[$bterm getNet] getITerms]] > 0 && [sta::pin_sim_logic_value $pin] ni {0 1}}]
}

set_input_delay 0 -clock $clock [all_inputs -no_clocks]
report_worst_slack -max
set checks {}
foreach port [all_inputs -no_clocks] {
    if {![port_is_timed $port]} {
        continue
    }
    set pin [sta::get_port_pin_error pin $port]
    foreach edge {rise fall} {
        set setup [get_property $pin slack_max_$edge]
        set hold [get_property $pin slack_min_$edge]
        if {[string is double -strict $setup] && abs($setup) < 1e6} {
            dict set checks [get_full_name $port] setup_rising $edge [expr {$period - $setup}]
        }
        if {[string is double -strict $hold] && abs($hold) < 1e6} {
            dict set checks [get_full_name $port] hold_rising $edge [expr {-$hold}]
        }
    }
}

set raw $handoff/${design}_$corner.raw.lib
write_timing_model -library_name ${design}_${corner}_late -cell_name $design $raw

# ==========================================================================
# Early clock-to-output
# ==========================================================================

# The generator writes each output's latest clock-to-output, which a chip's
# hold check must not use. The early view lowers each output's delay table
# by the gap between its latest and earliest clock-to-output in flat
# timing, underated and at the SDC's load. The transition tables are the
# latest path's.
unset_timing_derate
foreach line [split $text \n] {
    if {[regexp {^set_load\M} $line]} {
        eval $line
    }
}
read_spef $handoff/${design}_$corner.spef

set gaps {}
foreach port [all_outputs] {
    set pin [sta::get_port_pin_error pin $port]
    foreach edge {rise fall} {
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {[string is double -strict $late] && abs($late) < 1e6} {
            if {$early > $late + 1e-3} {
                error "[get_full_name $port] arrives early at $early ps, after its latest $late ps"
            }
            dict set gaps [get_full_name $port] $edge [expr {$late - $early}]
        }
    }
}

# ==========================================================================
# Late and early views
# ==========================================================================

set in [open $raw]
set late_out [open $handoff/${design}_${corner}_late.lib w]
set early_out [open $handoff/${design}_${corner}_early.lib w]
set port ""
set type ""
set edge ""
set table ""
set written 0
set lowered 0
while {[gets $in line] >= 0} {
    set early_line ""
    if {[regexp {^\s*library \(} $line]} {
        set early_line [string map [list ${design}_${corner}_late ${design}_${corner}_early] $line]
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
        if {[regexp {^(setup|hold)_} $type] && $type ni {setup_rising hold_rising}} {
            error "$port has a $type check, which the derated checks do not cover"
        }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set table delay
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
        set table transition
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
        if {![dict exists $checks $port $type $edge]} {
            error "$port has a $type arc ($edge) but no derated required time"
        }
        set line [format {%s%.5f%s} $head [dict get $checks $port $type $edge] $tail]
        dict unset checks $port $type $edge
        incr written
    } elseif {$type eq "rising_edge" && $table eq "delay" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
        if {![dict exists $gaps $port $edge]} {
            error "$port has a clock-to-output arc ($edge) but no flat arrival"
        }
        set gap [dict get $gaps $port $edge]
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $gap}]}]
        set early_line "$head[join $values ,]$tail"
        dict unset gaps $port $edge
        incr lowered
    }
    puts $late_out $line
    puts $early_out [expr {$early_line eq "" ? $line : $early_line}]
}
close $in
close $late_out
close $early_out
file delete $raw

set missing {}
dict for {port types} $checks {
    dict for {type edges} $types {
        dict for {edge value} $edges {
            lappend missing "$port $type $edge"
        }
    }
}
if {[llength $missing]} {
    error "[llength $missing] derated required times have no arc in the model: [lrange $missing 0 9]"
}
set unused {}
dict for {port edges} $gaps {
    dict for {edge gap} $edges {
        lappend unused "$port $edge"
    }
}
if {[llength $unused]} {
    error "[llength $unused] outputs with a flat arrival have no clock-to-output arc: [lrange $unused 0 9]"
}
puts "checks written from derated required times: $written"
puts "clock-to-output tables lowered to the earliest arrival: $lowered"
