# ==========================================================================
# check_constraints.tcl
# One mode's SDC read strictly on the placed design
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "3_3_place_gp"}]
set mode $::env(FLOW_MODE)
set sdc [set ${mode}_sdc]
open_stage $stage
set failures 0

proc result {name value pass} {
    global failures
    if {!$pass} {
        incr failures
    }
    puts [format "%-28s %-40s %s" $name $value [expr {$pass ? "pass" : "FAIL"}]]
}

# A warning while reading is a constraint that matched nothing or was dropped
set read_fault [catch {tee -quiet -variable sdc_log [list read_sdc $sdc]} message]
if {$read_fault} {
    puts $message
}
set warnings [regexp -all -nocase -line {^.*warning.*$} $sdc_log]
puts $sdc_log
result sdc_read "$sdc, $warnings warnings" [expr {!$read_fault && $warnings == 0}]

estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops}
set findings [regexp -all -nocase -line {^.*warning.*$} $setup_log]
puts $setup_log
result check_setup "$findings findings" [expr {$findings == 0}]

# Every supply pin on a supply net, and each supply net's grid in one piece
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr loose
        }
    }
}
result supply_pins "$loose unconnected" [expr {$loose == 0}]
foreach net {VDD VSS} {
    set grid_fault [catch {check_power_grid -net $net -floorplanning} message]
    result grid_$net [expr {$grid_fault ? $message : "connected"}] [expr {!$grid_fault}]
}

puts ""
if {$failures} {
    puts "check_constraints $mode: $failures FAILED"
    exit 1
}
puts "check_constraints $mode: all passed"
