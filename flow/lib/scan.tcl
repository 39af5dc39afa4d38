# ==========================================================================
# scan.tcl
# Scan flop replacement and chain stitching by placement
# ==========================================================================

# Signal connections of an instance as {pin net ...}
proc signal_connections {inst} {
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        lappend connections [[$iterm getMTerm] getName] $net
    }
    return $connections
}

# Every DFFHQN becomes its SDFH twin under the same name. odb refuses
# swapMaster between masters with different pin sets, so the instance is
# destroyed and created again with its nets.
proc replace_scan_flops {} {
    global scan_twin scan_enable
    set block [ord::get_db_block]
    set enable [[$block findBTerm $scan_enable] getNet]
    set replaced 0
    set left {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF[A-Z]*x\d+)_(ASAP7_75t_\w+)$} $master -> base flavour]} continue
        if {![dict exists $scan_twin $base]} {
            lappend left "[$inst getName] ($master)"
            continue
        }
        set twin [[ord::get_db] findMaster [dict get $scan_twin $base]_$flavour]
        set name [$inst getName]
        set connections [signal_connections $inst]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr replaced
    }
    if {[llength $left]} {
        error "flops without a scan twin: [join $left {, }]"
    }
    puts "scan: $replaced flops replaced by scan flops"
    return $replaced
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Boustrophedon order over rows of the given pitch, so that neighbours in
# the list are neighbours on the die
proc snake_order {items pitch} {
    set keyed {}
    foreach {item x y} $items {
        set row [expr {int($y / $pitch)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# A tie or buffer left driving nothing goes, with what fed it
proc remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    set source "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
        set source [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_dead_driver $source
}

# Chains of equal length by placement, each clock branch kept together,
# and a lockup latch wherever a chain passes from one branch to another
proc stitch_scan_chains {chain_file} {
    global scan_chains lockup_latch scan_in_port scan_out_port
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Flops by clock branch, with the branch's centre
    set branches {}
    foreach flop [scan_flops] {
        set net [[$flop findITerm CLK] getNet]
        lassign [$flop getLocation] x y
        dict lappend branches [$net getName] [list $flop [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set centres {}
    dict for {branch members} $branches {
        set sx 0.0
        set sy 0.0
        foreach member $members {
            set sx [expr {$sx + [lindex $member 1]}]
            set sy [expr {$sy + [lindex $member 2]}]
        }
        set count [llength $members]
        lappend centres $branch [expr {$sx / $count}] [expr {$sy / $count}]
    }

    # One list over the die: branches in snake order, flops within each too
    set ordered {}
    foreach branch [snake_order $centres 20.0] {
        set points {}
        foreach member [dict get $branches $branch] {
            lappend points {*}$member
        }
        lappend ordered {*}[snake_order $points 5.0]
    }
    set total [llength $ordered]
    if {$total < $scan_chains} {
        error "scan: $total flops for $scan_chains chains"
    }

    set latch_master [[ord::get_db] findMaster $lockup_latch]
    set out [open $chain_file w]
    puts $out "# chain position instance cell, names as in the written netlist"
    puts $out "# Each SDFH inverts from SI to QN, a lockup latch does not."
    set start 0
    set lockups 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $scan_chains}]
        set members [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        set in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
        set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
        set previous_net $in_net
        set previous_clock ""
        set position 0
        foreach flop $members {
            set clock [[$flop findITerm CLK] getNet]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set name "scan_lockup_${chain}_$position"
                set latch [odb::dbInst_create $block $latch_master $name]
                lassign [$flop getLocation] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                [$latch findITerm CLK] connect $previous_clock
                [$latch findITerm D] connect $previous_net
                set latch_net [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $latch_net
                set previous_net $latch_net
                puts $out "$chain $position $name $lockup_latch"
                incr position
                incr lockups
            }
            [$flop findITerm SI] connect $previous_net
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
            }
            set previous_net [$output getNet]
            set previous_clock $clock
            puts $out "$chain $position [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName]"
            incr position
        }

        # The RTL ties the scan output low; the chain end drives it instead
        set tie_net [$out_term getNet]
        $out_term disconnect
        $out_term connect $previous_net
        remove_dead_driver $tie_net
        puts "scan: chain $chain holds [llength $members] flops"
    }
    close $out
    puts "scan: $total flops in $scan_chains chains, $lockups lockup latches"
}
