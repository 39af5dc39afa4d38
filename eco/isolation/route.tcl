# ==========================================================================
# route.tcl
# Return data isolation: the changed nets routed around the released wires
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl
source flow/lib/route_hazards.tcl

open_stage 8_1_isolation_place
set block [ord::get_db_block]

# Release 1.0's slack on the nets that the ECO did not change: its
# extraction read before the constraints, as sign-off reads them. The added
# nets are timed from placement.
estimate_parasitics -placement
read_extracted $::env(ECO_RELEASE_BUILD)/5_7_hold_eco.spef
read_tree_constraints
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]

# ==========================================================================
# Nets that lose their wires
# ==========================================================================

# The nets whose pins changed lose their wires, and so do the nets of every
# cell within 1 um of an added cell, whose pins the kept wires could leave
# without access (run 07's DRT-1231, flow/lib/eco.tcl). Release 1.0's
# unroute_changes also takes the other nets of every cell on a changed net
# and of that cell's neighbours. Here that reached 8,250 nets, among them
# nets far from the pins beside the wire repeaters of the long data bits.
# Their new routes came back longer in the crowded pin bands: in run 19 the
# net of _097356_ (XOR2x2) grew from 9.1 to 18.5 fF, and the path from
# core_iter through it lost 50 ps of setup at SS (+13.7 to -36.7 ps).
# With the narrower rule, 4,167 nets, two neighbours' nets still came back
# longer: the input buffer net of mem_req0_ready (18.2 to 25.1 fF, -32 ps)
# and the repeater net of mem_ret0_tag[0] (17 to 30 ps of wire delay, the
# tag's path to a presence gate enable from +13.7 to -3.5 ps at SS, all its
# cells SLVT already). A neighbour's net whose driver had less than
# keep_slack of setup slack in release 1.0 therefore keeps its wire, unless
# its pins changed. So does a long one, whose driver's transition at SS was
# over keep_slew: the output net of mem_addr[75], routed again beside the
# gates, went from 216 to 326 ps of transition at its driver (limit 320). The pin-hazard pass below still clears such a wire if
# it would stop the route with DRT-1231.
set changed [split [string trim [exec cat $build_dir/8_1_isolation_place.changed_nets.txt]] \n]
set keep_slack 30
set keep_slew  200
proc driver_slew {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew 0
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {[string is double -strict $value]} {
                set slew [expr {max($slew, $value)}]
            }
        }
        return $slew
    }
    return 0
}
proc driver_setup_slack {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        # In the SDC's unit (ps); an untimed pin gives no number
        set slack 1e30
        foreach edge {rise fall} {
            set value [get_property $pin slack_max_$edge]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
        return $slack
    }
    return 1e30
}
proc isolation_unroute {changed reach keep_slack keep_slew} {
    set block [ord::get_db_block]
    set halo [expr {round($reach * 1000)}]
    set nets {}
    foreach name $changed {
        dict set nets $name 1
    }
    set added {}
    foreach inst [$block getInsts] {
        if {[string match isolation_* [$inst getName]]} {
            lappend added [$inst getBBox]
        }
    }
    # Neighbours through a grid of 5 um bins
    set bin 5000
    set boxes {}
    foreach box $added {
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
            }
        }
    }
    set near 0
    set kept {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
        if {![dict exists $boxes $key]} continue
        foreach other [dict get $boxes $key] {
            lassign $other x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            incr near
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set name [$net getName]
                if {[dict exists $nets $name] || [dict exists $kept $name]} continue
                if {[driver_setup_slack $net] < $keep_slack || [driver_slew $net] > $keep_slew} {
                    dict set kept $name 1
                    continue
                }
                dict set nets $name 1
            }
            break
        }
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "isolation: [llength $added] added cells, $near cells within $reach um of one, [dict size $nets] nets to route, [dict size $kept] critical or long neighbour nets kept"
}
isolation_unroute $changed 1.0 $keep_slack $keep_slew
puts "isolation: [llength $changed] nets with changed pins"

# ==========================================================================
# Global route of the nets without wires
# ==========================================================================

# A plain global route in this session routes only the nets without wires,
# and takes the kept wires as blockages (its resource table shows the
# routed layers' capacity less the kept wires). The incremental form
# (-start_incremental before the edits) counted the kept nets again from
# their guides, and its maze routing had not ended after 3 h 10 min on
# 8,252 nets (runs/18), nor after 10 minutes on 3,150 with congestion
# allowed (runs/19).
file delete -force $report_dir/8_2_isolation_route.congestion.rpt
global_route -verbose -congestion_report_file $report_dir/8_2_isolation_route.congestion.rpt
set markers [congestion_markers $report_dir/8_2_isolation_route.congestion.rpt]
puts "isolation: $markers overflowing global-route cells"
if {$markers > 0} {
    error "isolation: global route overflows in $markers cells ($report_dir/8_2_isolation_route.congestion.rpt)"
}

# Kept wires that would stop the incremental route with DRT-1231
set hazards [pin_hazard_nets]
dict for {name point} $hazards {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "isolation: wire end on a gcell line inside a pin of $name at $point, net routed again"
}
puts "isolation: [dict size $hazards] nets with a wire end on a gcell line inside a pin"

# ==========================================================================
# Incremental detailed route
# ==========================================================================

set_thread_count $route_threads
detailed_route -output_drc $report_dir/8_2_isolation_route.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/8_2_isolation_route.antenna.rpt
set_thread_count $threads

save_stage 8_2_isolation_route
report_stage 8_2_isolation_route

# ==========================================================================
# Timing after the route, on a fresh extraction
# ==========================================================================

read_extracted [extract_stage 8_2_isolation_route]
read_tree_constraints
# Both corners are loaded, so axil_clk's latency mixes them (5_3_eco.tcl)
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]
report_stage_timing 8_2_isolation_route
report_electrical $report_dir/8_2_isolation_route.electrical.rpt
