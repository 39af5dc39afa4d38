# ==========================================================================
# idle_power_breakdown.tcl
# Idle power of each input bus's fanout cone
# ==========================================================================

source checks/common/session.tcl

set database $::env(CHECK_DATABASE)
set activity $::env(CHECK_ACTIVITY)

open_check_session $database TT
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_check_parasitics $database TT
read_vcd -scope $::env(CHECK_SCOPE) $activity
report_activity_annotation

# Cone of a bus: every cell from its ports to the first registers and
# macros, those included. Cones may share cells.
set buses {
    mem_ret0_data  mem_ret0_data*
    mem_ret1_data  mem_ret1_data*
    mem_ret0_tag   mem_ret0_tag*
    mem_ret1_tag   mem_ret1_tag*
    desc_data      desc_data*
    core_cons_slot core_cons*_slot*
    s_axil_data    {s_axil_wdata* s_axil_awaddr* s_axil_araddr*}
}

proc cells_power {cells} {
    set total 0.0
    foreach cell $cells {
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
        set total [expr {$total + $internal + $switching + $leakage}]
    }
    return $total
}

# Walks from the ports' nets through combinational cells; flops, latches,
# clock gates and macros end the walk and count, macros aside
proc cone_cells {ports} {
    set block [ord::get_db_block]
    set seen {}
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            set master [[$inst getMaster] getName]
            if {[string match fakeregfile* $master]} continue
            dict set seen $name 1
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [lmap name [dict keys $seen] {get_cells $name}]
}

report_power -digits 4
foreach {name pattern} $buses {
    set ports [get_ports $pattern]
    set logic [cone_cells $ports]
    puts [format "BUS %-15s ports %4d cells %6d power_mw %.4f" $name [llength $ports] \
              [llength $logic] [expr {[cells_power $logic] * 1e3}]]
}
