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
write_timing_model -library_name ${design}_$corner -cell_name $design $raw

set in [open $raw]
set out [open $handoff/${design}_$corner.lib w]
set port ""
set type ""
set edge ""
set written 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
        if {[regexp {^(setup|hold)_} $type] && $type ni {setup_rising hold_rising}} {
            error "$port has a $type check, which the derated checks do not cover"
        }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
        if {![dict exists $checks $port $type $edge]} {
            error "$port has a $type arc ($edge) but no derated required time"
        }
        set line [format {%s%.5f%s} $head [dict get $checks $port $type $edge] $tail]
        dict unset checks $port $type $edge
        incr written
    }
    puts $out $line
}
close $in
close $out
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
puts "checks written from derated required times: $written"
