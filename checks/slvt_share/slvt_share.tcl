# ==========================================================================
# slvt_share.tcl
# Share of SLVT cells among standard cells
# ==========================================================================

read_db $::env(CHECK_DATABASE)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Taps, fill and decap are left out, and so are the macros
set counted 0
set slvt 0
set slvt_area 0.0
set area 0.0
set excluded {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [regexp {^(DECAP|FILL|TAPCELL)} $name]} {
        dict incr excluded [regsub {_ASAP7_75t_\w+$} $name ""]
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr counted
    set area [expr {$area + $cell_area}]
    if {$flavour eq "SL"} {
        incr slvt
        set slvt_area [expr {$slvt_area + $cell_area}]
    }
}
if {[llength $unknown]} {
    error "cells of no known threshold flavour: [lsort -unique $unknown]"
}
if {$counted == 0} {
    error "no standard cells in $::env(CHECK_DATABASE)"
}

puts "excluded: [join [lmap {kind count} $excluded {format "%s %d" $kind $count}] {, }]"
puts [format "standard cells   %d" $counted]
puts [format "slvt cells       %d" $slvt]
puts [format "slvt_area_pct    %.2f" [expr {100.0 * $slvt_area / $area}]]
set share [expr {100.0 * $slvt / $counted}]
puts [format "CHECK slvt_share %s %.2f%% 35%%" [expr {$share <= 35.0 ? "PASS" : "FAIL"}] $share]
