# ==========================================================================
# clock_tree.tcl
# Clock arrival at every flop and macro clock pin
# ==========================================================================

source checks/common/session.tcl

set database $::env(CHECK_DATABASE)
set corner   $::env(CHECK_CORNER)
set table    $::env(CHECK_TABLE)

open_check_session $database $corner
read_sdc $func_sdc
# Clocks are propagated first, since the placement estimate leaves clock
# nets without wire parasitics otherwise (259 ps read where 374 ps was timed)
set_propagated_clock [all_clocks]
set parasitics [read_check_parasitics $database $corner]

# The timing graph is built before pin properties are read; without it the
# property read crashed on the final database with sign-off's SPEF
sta::worst_slack_cmd max

# ==========================================================================
# Tree walk
# ==========================================================================

# The net's driving instance terminal, or "" at a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Group of a sink: the clock gate nearest the root on its path, or "ungated"
proc clock_group {net} {
    global group_of_net
    if {[info exists group_of_net($net)]} {
        return $group_of_net($net)
    }
    set group ungated
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm A]
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            set group "unknown:[$inst getName]"
        } else {
            set group [clock_group [$input getNet]]
            if {$group eq "ungated" && [string match ICG* $master]} {
                set group [string map {.u_icg "" \\ ""} [$inst getName]]
            }
        }
    }
    set group_of_net($net) $group
    return $group
}

# ==========================================================================
# Sinks
# ==========================================================================

set sinks {}
foreach pin [get_pins {*/CLK */rclk */wclk}] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {![regexp {^u_stage(\d)\.} [$inst getName] -> port]} {
            error "macro [$inst getName] belongs to no staging array"
        }
        lappend sinks $pin $iterm "macros_port$port"
    } elseif {[regexp {^(SDF|DFF|DLL|DHL)} [$master getName]]} {
        lappend sinks $pin $iterm ""
    }
}

set root_pins [llength [[[ord::get_db_block] findNet core_clk] getITerms]]
if {$root_pins > 64} {
    puts "note: core_clk drives $root_pins pins directly, so this database has no clock tree yet"
}

set out [open $table w]
set unclocked 0
foreach {pin iterm group} $sinks {
    set net [$iterm getNet]
    set pin_name [get_full_name $pin]
    if {$net eq "NULL"} {
        puts "unclocked: $pin_name has no net"
        incr unclocked
        continue
    }
    if {$group eq ""} {
        set group [clock_group $net]
        if {$group eq "u_clkdiv.u_gate"} {
            set group divider
        }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "unclocked: $pin_name has no clock arrival ($arrival)"
        incr unclocked
        continue
    }
    puts $out [format "%s\t%s\t%s\t%.1f" $corner $group $pin_name $arrival]
}
close $out

puts "corner $corner: [expr {[llength $sinks] / 3}] sinks, $unclocked unclocked, parasitics $parasitics"
if {$unclocked} {
    error "$unclocked clock pins without a clock arrival"
}
