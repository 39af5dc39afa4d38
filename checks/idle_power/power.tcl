# ==========================================================================
# power.tcl
# Standard-cell power of one activity dump
# ==========================================================================

source checks/common/session.tcl

set database $::env(CHECK_DATABASE)
set activity $::env(CHECK_ACTIVITY)
set report   $::env(CHECK_REPORT)

open_check_session $database TT
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set parasitics [read_check_parasitics $database TT]
read_vcd -scope $::env(CHECK_SCOPE) $activity
report_activity_annotation

# Every pin of a leaf cell should take its activity from the dump
set pins [llength [get_pins -hierarchical *]]
report_power -digits 4 > $report

# Standard cells alone: the macros' power is the separate 1.2 mW estimate
set rows {}
foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        if {![dict exists $rows $group]} {
            dict set rows $group $total
        }
    }
}
foreach group {Total Macro Pad} {
    if {![dict exists $rows $group] || ![string is double -strict [dict get $rows $group]]} {
        error "report_power gave no $group row"
    }
}
set cells [expr {[dict get $rows Total] - [dict get $rows Macro] - [dict get $rows Pad]}]
puts "parasitics: $parasitics"
puts [format "leaf pins %d" $pins]
puts [format "POWER standard_cells_mw %.4f" [expr {$cells * 1e3}]]
