# ==========================================================================
# timing.tcl
# Port timing of the flat block or of its model
# ==========================================================================

source flow/slothbear_ldb/setup.tcl

set side $::env(CHECK_SIDE)
set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

# ==========================================================================
# Design
# ==========================================================================

# Flat: the final layout with sign-off's parasitics. Model: a wrapper whose
# ports carry the block's names, with the block as its one instance, timed
# late with the late view and early with the early view.
if {$side eq "flat"} {
    foreach vt $vt_flavours {
        foreach lib [vt_libs $vt $::env(CHECK_CORNER)] {
            read_liberty $lib
        }
    }
    read_liberty $macro_lib
    read_db $::env(CHECK_DATABASE)
    read_spef $::env(CHECK_SPEF)
} elseif {$side eq "model"} {
    read_lef $tech_lef
    read_lef $::env(CHECK_LEF)
    read_liberty -max $::env(CHECK_MODEL_LATE)
    read_liberty -min $::env(CHECK_MODEL_EARLY)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "no macro $design in $::env(CHECK_LEF)"
    }

    set ranges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set bit ""
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        set direction [string tolower [$mterm getIoType]]
        if {[dict exists $ranges $name]} {
            lassign [dict get $ranges $name] direction low high
            set low [expr {min($low, $bit)}]
            set high [expr {max($high, $bit)}]
        } else {
            set low $bit
            set high $bit
        }
        dict set ranges $name [list $direction $low $high]
    }

    set wrapper $::env(CHECK_WRAPPER)
    set out [open $wrapper w]
    puts $out "module ${design}_wrapper ([join [dict keys $ranges] {, }]);"
    dict for {name range} $ranges {
        lassign $range direction low high
        puts $out [expr {$low eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
    }
    puts $out "  $design u_block ([join [lmap name [dict keys $ranges] {string cat .$name ($name)}] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${design}_wrapper
} else {
    error "CHECK_SIDE must be flat or model, not $side"
}

# ==========================================================================
# Constraints
# ==========================================================================

# Clock, mode, derates and loads of the hand-off SDC. The generated clock
# is left out on both sides, as in the model, so that the AXI4-Lite ports
# count from core_clk. Inside the wrapper, lines that name the block's
# inner objects have nothing to match.
set in [open $::env(CHECK_SDC)]
set text [read $in]
close $in
set generated [lmap {match name} [regexp -all -inline {create_generated_clock -name (\S+)} $text] {set name}]
foreach line [split $text \n] {
    if {![regexp {^(create_clock|set_propagated_clock|set_case_analysis|set_timing_derate|set_load) } $line]} {
        continue
    }
    if {[llength $generated] && [regexp "\\m([join $generated |])\\M" $line]} {
        continue
    }
    if {$side eq "model" && [regexp {\[get_(pins|cells|nets|lib_cells) } $line]} {
        continue
    }
    eval $line
}
if {[llength [all_clocks]] != 1} {
    error "expected one clock from $::env(CHECK_SDC), found [llength [all_clocks]]"
}

# Scan enable free, as in the model
unset_case_analysis [get_ports $scan_enable]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

# ==========================================================================
# Port figures
# ==========================================================================

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# An input that drives nothing or is held by case analysis reads 0 ps of
# slack
proc port_is_timed {port} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
    set pin [sta::get_port_pin_error pin $port]
    return [expr {[llength [[$bterm getNet] getITerms]] > 0 && [sta::pin_sim_logic_value $pin] ni {0 1}}]
}

set table [open $::env(CHECK_TABLE) w]
report_worst_slack -max

# Clock to output, before any input has an arrival
foreach port [all_outputs] {
    set pin [sta::get_port_pin_error pin $port]
    foreach edge {rise fall} {
        foreach {figure side_name} {late max early min} {
            set value [get_property $pin arrival_${side_name}_$edge]
            if {[finite $value]} {
                puts $table [format "%s\t%s_%s\t%.4f" [get_full_name $port] $figure $edge $value]
            }
        }
    }
}

# Setup and hold of each input at 0 ps against the clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
foreach port [all_inputs -no_clocks] {
    if {$side eq "flat" && ![port_is_timed $port]} {
        continue
    }
    set pin [sta::get_port_pin_error pin $port]
    foreach edge {rise fall} {
        set setup [get_property $pin slack_max_$edge]
        set hold [get_property $pin slack_min_$edge]
        if {[finite $setup]} {
            puts $table [format "%s\tsetup_%s\t%.4f" [get_full_name $port] $edge [expr {$period - $setup}]]
        }
        if {[finite $hold]} {
            puts $table [format "%s\thold_%s\t%.4f" [get_full_name $port] $edge [expr {-$hold}]]
        }
    }
}
close $table
puts "port figures written to $::env(CHECK_TABLE)"
