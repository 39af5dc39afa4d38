# ==========================================================================
# integration_ports.tcl
# Worst slack of each port group, read as sign-off reads it
# ==========================================================================

set_thread_count 4
suppress_message STA 1212
suppress_message STA 1111

# ==========================================================================
# Sign-off session inputs
# ==========================================================================

# The libraries, database, SPEF, SDC and mode variables are taken from
# sign-off's own session script. Paths under its output folder are moved to
# the build folder given, so that a copied build reads its own files.
set build [file normalize $::env(FIGURES_BUILD)]
set session [open $::env(FIGURES_SESSION)]
set inputs {}
foreach line [split [read $session] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper) (.*)$} $line -> name value]} {
        dict set inputs $name [eval list $value]
    }
}
close $session
foreach name {libs odb spef sdc vars root helper} {
    if {![dict exists $inputs $name]} {
        error "$::env(FIGURES_SESSION): no ::so::$name"
    }
}

proc moved {path} {
    global build
    if {[regexp {^.*?/(signoff/slothbear_ldb/.*)$} $path -> tail]} {
        set path $build/$tail
    }
    if {![file exists $path]} {
        error "sign-off input $path is missing"
    }
    return $path
}

set libraries [lmap path [lindex [dict get $inputs libs] 0] {moved $path}]
set database [moved [lindex [dict get $inputs odb] 0]]
set spef [moved [lindex [dict get $inputs spef] 0]]
set sdc_files [lmap path [lindex [dict get $inputs sdc] 0] {moved $path}]
set mode_vars [lindex [dict get $inputs vars] 0]
set root [moved [lindex [dict get $inputs root] 0]]
set helper [moved [lindex [dict get $inputs helper] 0]]

proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# ==========================================================================
# Design and constraints
# ==========================================================================

foreach library $libraries {
    read_liberty $library
}
read_db $database
read_parasitics $spef

source $helper
set ::clock_tree_built 1

# A clock latency on a pin is left out, and supply ports take no load, as
# in sign-off's session
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} {
        real_clock_latency_cmd $clock $pin {*}$args
    }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {
        if {[port_direction $port] ni {power ground}} {
            real_%s $port {*}$args
        }
    } $command]
}

dict for {name value} $mode_vars {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $root
foreach file $sdc_files {
    source $file
}
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off reads the SPEF again after the SDC, because an arrival asked for
# by the SDC leaves reduced net models that a later set_load does not reach
read_parasitics $spef

# ==========================================================================
# Port groups
# ==========================================================================

set out [open $::env(FIGURES_TABLE) w]
foreach side {max min} {
    puts $out [format "worst\t%s\t%.4f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
}

proc group_ports {direction patterns} {
    get_ports -quiet -filter "direction == $direction" $patterns
}

set groups [list \
    core_issue    input  {core_rst_n core_iter core_loop_* core_cons*} \
    descriptor    input  {desc_valid desc_data*} \
    mem_return    input  {mem_ret*_valid mem_ret*_tag* mem_ret*_data*} \
    mem_ready     input  {mem_req*_ready} \
    axil_inputs   input  {s_axil_*} \
    scan_inputs   input  {scan_en scan_in*} \
    freeze        output {core_freeze} \
    results       output {res0_* res1_*} \
    mem_requests  output {mem_req*_valid mem_req*_addr* mem_req*_tag* mem_ret*_ready} \
    axil_outputs  output {s_axil_*} \
    other_outputs output {desc_ready axil_clk_phase scan_out*}]

foreach {group direction patterns} $groups {
    set ports [group_ports $direction $patterns]
    if {[llength $ports] == 0} {
        error "port group $group matches no $direction port"
    }
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set worst ""
        set where ""
        foreach path [find_timing_paths $through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$path slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
            }
        }
        if {$worst eq ""} {
            puts $out [format "group\t%s\t%s\t%d\t%s\t-\tno timed path" $group $direction [llength $ports] $side]
        } else {
            puts $out [format "group\t%s\t%s\t%d\t%s\t%.4f\t%s" $group $direction [llength $ports] $side $worst $where]
        }
    }
}
close $out
