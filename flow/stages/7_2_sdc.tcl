# ==========================================================================
# 7_2_sdc.tcl
# Hand-off SDC of one mode at one corner
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set handoff $build_dir/handoff
set spef $handoff/${design}_$corner.spef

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

# Constraints in sign-off's order: parasitics, the mode's SDC against the
# built tree, then the parasitics again for the SDC's loads
read_spef $spef
set ::clock_tree_built 1
source [set ${mode}_sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# ==========================================================================
# Port budgets as plain numbers
# ==========================================================================

# Clock arrival at a reference pin, in ps from the clock's rising edge. The
# timer takes the late arrival for -max and the early one for -min, for
# input and output delays alike.
proc reference_arrival {name clock side} {
    set pin [get_pins $name]
    set clocks [lmap found [get_property $pin clocks] {get_property $found name}]
    if {$clocks ne [list $clock]} {
        error "reference pin $name is clocked by {$clocks}, not $clock"
    }
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    return [expr {[get_property $pin arrival_${side}_rise] - $edge}]
}

set raw $handoff/${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 6 $raw
set in [open $raw]
set text [read $in]
close $in
file delete $raw

# An input delay gains the reference pin's arrival and an output delay
# loses it, so that the SDC times the ports exactly as before without the
# sign-off helper. The arrival already holds a generated clock's insertion
# up to its divider gate, which the timer would otherwise add to a plain
# delay against that clock, with a reconvergence credit that sign-off does
# not give.
set references {}
set lines {}
foreach line [split [string trimright $text \n] \n] {
    set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
    if {![regexp $pattern $line -> command delay options reference ports]} {
        lappend lines $line
        continue
    }
    if {![regexp {^-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock] || [string match *-clock_fall* $options]} {
        error "unexpected port delay: $line"
    }
    set sides {}
    foreach side {min max} {
        if {[regexp "\\s-$side\\M" " $options"]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    regsub -all {\s-(min|max)\M} " $options" {} options
    if {[[sta::find_clock $clock] is_generated]} {
        append options " -source_latency_included"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    foreach side $sides {
        set arrival [reference_arrival $reference $clock $side]
        dict set references $clock $reference $side $arrival
        lappend lines [format "%s %.6f %s -%s %s" $command [expr {$delay + $sign * $arrival}] \
            [string trim $options] $side $ports]
    }
}

set out [open $handoff/${mode}_$corner.sdc w]
puts $out [join $lines \n]
close $out

# ==========================================================================
# Reference arrivals
# ==========================================================================

set report [open $report_dir/7_2_sdc_${mode}_$corner.rpt w]
puts $report [format "%-10s %-10s %10s %10s  %s" mode clock early_ps late_ps reference]
dict for {clock pins} $references {
    dict for {pin arrivals} $pins {
        puts $report [format "%-10s %-10s %10.1f %10.1f  %s" $mode $clock \
            [dict get $arrivals min] [dict get $arrivals max] $pin]
    }
}
close $report
puts [exec cat $report_dir/7_2_sdc_${mode}_$corner.rpt]
