# ==========================================================================
# report_scan_enable.tcl
# Slew of the scan enable tree at one stage
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

set stage $::env(FLOW_STAGE)
set parasitics $::env(FLOW_PARASITICS)
open_stage $stage slow
if {[string match {[4-9]_*} $stage] || $stage eq "final"} {
    read_tree_constraints
} else {
    read_flow_constraints
}

# Placement or global-route estimates, else an extracted SPEF
switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    default   { read_spef $parasitics }
}

# ASAP7's default max transition, which every scan enable pin takes
set slew_limit 320.0

# Nets of the tree, from the port through every buffer and delay cell
set block [ord::get_db_block]
set nets [list [[$block findBTerm $scan_enable] getNet]]
set buffers 0
set index 0
while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match HB* $master])} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets $output
            incr buffers
        }
    }
}

# Worst slew at the loads of each net
set rows {}
set loads 0
set over 0
set worst_pin ""
set worst 0.0
foreach net $nets {
    set net_worst 0.0
    set fanout 0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        incr fanout
        incr loads
        if {$slew > $slew_limit} {
            incr over
        }
        if {$slew > $net_worst} {
            set net_worst $slew
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / 1000.0}]
    lappend rows [list [$net getName] $fanout $span $net_worst]
}

set file $report_dir/$stage.scan_enable.rpt
set out [open $file w]
puts $out "stage              $stage"
puts $out "parasitics         $parasitics"
puts $out "nets               [llength $nets]"
puts $out "buffers            $buffers"
puts $out "loads              $loads"
puts $out [format "worst_slew_ps      %.1f" $worst]
puts $out "worst_pin          $worst_pin"
puts $out "pins_over_limit    $over"
puts $out ""
puts $out [format "%-24s %7s %9s %10s" net fanout span_um slew_ps]
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
    puts $out [format "%-24s %7d %9.1f %10.1f" {*}$row]
}
close $out
puts [exec cat $file]
