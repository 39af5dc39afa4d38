# ==========================================================================
# freeze_path.tcl
# Structural check that core_freeze comes from registers
# ==========================================================================

source checks/common/session.tcl

set design $::env(CHECK_DESIGN)
read_corner_libraries SS
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef [vt_lef $vt]
    }
    read_lef $macro_lef
    read_verilog $design
    link_design slothbear_ldb
}

# No clocks or delays are set, so every path is unconstrained and a path
# from an input port to core_freeze shows up whatever its timing
set freeze [get_ports core_freeze]
set from_inputs [find_timing_paths -from [all_inputs] -to $freeze -unconstrained -group_path_count 10]
foreach path $from_inputs {
    puts "input path: [get_full_name [get_property $path startpoint]] -> core_freeze"
}
report_checks -from [all_inputs] -to $freeze -unconstrained -format full

# Start points of the fan-in cone: register outputs only
set registers 0
set others {}
foreach pin [get_fanin -to $freeze -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        lappend others "port $name"
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [get_property [$pin instance] ref_name]]} {
        incr registers
        puts "register: $name ([get_property [$pin instance] ref_name])"
    } else {
        lappend others "pin $name"
    }
}
foreach other $others {
    puts "non-register start point: $other"
}
if {$registers == 0 && [llength $others] == 0} {
    error "the fan-in of core_freeze is empty"
}

set count [llength $others]
if {[llength $from_inputs] > 0 && $count == 0} {
    set count [llength $from_inputs]
}
puts [format "CHECK freeze_path %s %d 0 (start points other than registers; %d registers drive core_freeze)" \
    [expr {$count == 0 ? "PASS" : "FAIL"}] $count $registers]
