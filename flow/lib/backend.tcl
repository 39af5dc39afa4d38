# ==========================================================================
# backend.tcl
# Clock tree, routing and sign-off view helpers
# ==========================================================================

# ==========================================================================
# Platform cells and layouts of the back end
# ==========================================================================

# Fillers of every flavour, since the filler placer matches each gap's
# neighbours' implant
set filler_cells    [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set physical_cells  [concat $filler_cells [list $tap_cell]]
set cell_gds        [lmap vt $vt_flavours {expr {"$platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]

# The SDC measures port budgets against the built tree from here on
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_flow_constraints
    set_propagated_clock [all_clocks]
}

proc macro_insts {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ==========================================================================
# Clock arrivals
# ==========================================================================

# Arrival of the rising clock edge at a pin, midway between early and late,
# in ps, as {corner ps ...}
proc clock_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $found $clock]} {
        return {}
    }
    return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

# Register and macro clock pins by group: {group {pin_name {corner ps}}}.
# Macros form a group for each bank, flops one for each clock.
proc clock_sink_groups {} {
    sta::worst_slack_cmd max
    set macros [::clock_arrival::macros]
    set groups {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        set name [sta::get_full_name $pin]
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
            set corners [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
            if {[[$inst cell] name] in $macros && [regexp {^u_stage(\d)\.} [sta::get_full_name $inst] -> bank]} {
                dict set groups "bank $bank macros" $name $corners
            } else {
                dict set groups "$clock flops" $name $corners
            }
        }
    }
    return $groups
}

# Insertion and skew of each group at each corner, and over all sinks of
# core_clk, into the report and as a dict {group {corner {min max}}}
proc report_clock_insertion {file} {
    set groups [clock_sink_groups]
    set out [open $file w]
    puts $out [format "%-22s %-6s %7s %7s %7s %7s" group corner sinks min_ps max_ps skew_ps]
    set result {}
    set all {}
    dict for {group pins} $groups {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
                if {$group ne "axil_clk flops"} {
                    dict lappend all $corner $time
                }
            }
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            dict set result $group $corner [list $low $high]
            puts $out [format "%-22s %-6s %7d %7.1f %7.1f %7.1f" $group $corner [llength $values] $low $high [expr {$high - $low}]]
        }
    }
    dict for {corner values} $all {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        dict set result "core_clk all" $corner [list $low $high]
        puts $out [format "%-22s %-6s %7d %7.1f %7.1f %7.1f" "core_clk all sinks" $corner [llength $values] $low $high [expr {$high - $low}]]
    }
    close $out
    puts [exec cat $file]
    return $result
}

# ==========================================================================
# Macro clock pins on the register tree
# ==========================================================================

# Buffers of the ungated core_clk tree with their output nets, walked from
# the port; clock gates end the walk
proc ungated_tree_drivers {root_net} {
    set drivers {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match BUF* $master] && ![string match INV* $master]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend drivers [list $inst [$out getNet]]
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $drivers
}

# Arrival at the output of every buffer of the tree below a net (the
# ungated tree by default), at the slow corner, as {net {ps x y}}
proc tree_net_arrivals {{root core_clk}} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach entry [ungated_tree_drivers [$block findNet $root]] {
        lassign $entry inst net
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal]} continue
            set times [clock_arrival [get_pins [$inst getName]/[[$out getMTerm] getName]] core_clk]
            if {[dict exists $times slow]} {
                dict set arrivals [$net getName] [list [dict get $times slow] {*}[inst_center $inst]]
            }
        }
    }
    return $arrivals
}

# The tree net whose arrival is nearest the target; a distant driver costs
# 0.3 ps a micron by default, about what the longer wire adds
proc nearest_tree_net {arrivals target x y {ps_per_um 0.3}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best {}
    dict for {name entry} $arrivals {
        lassign $entry time dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        set cost [expr {abs($time - $target) + $ps_per_um * $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $name $time $distance]
        }
    }
    return [lrange $best 1 end]
}

# Mean slow-corner arrival of the core_clk flops within reach of a point
proc flop_arrival_near {x y reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set macros [::clock_arrival::macros]
    set near {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        if {[[$inst cell] name] in $macros} continue
        set times [clock_arrival $pin core_clk]
        if {![dict exists $times slow]} continue
        lassign [inst_center [sta::sta_to_db_inst $inst]] fx fy
        if {$reach < 0 || abs($fx - $x) + abs($fy - $y) < $reach * $dbu} {
            lappend near [dict get $times slow]
        }
    }
    if {![llength $near]} {
        error "flop_arrival_near: no flop within $reach um"
    }
    return [list [expr {[tcl::mathop::+ {*}$near] / [llength $near]}] [llength $near]]
}

# Each bank's macros get a branch of their own: a buffer at the centre of
# the bank, and below it one buffer beside each macro's clock pins, which
# load 25 fF each. The branch is fed from the tree net whose arrival leads
# the flops around the bank by the planned lead less the branch's delay. That
# delay is then measured and the feed chosen again with it.
proc hang_macro_clocks {connections buffer lead branch_delay record} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set banks {}
    foreach {macro pins} $connections {
        regexp {^u_stage(\d)\.} $macro -> bank
        dict lappend banks $bank $macro $pins
    }

    set drivers {}
    dict for {bank macros} $banks {
        set driver [odb::dbInst_create $block $master "clkbuf_bank${bank}_core_clk"]
        set net [odb::dbNet_create $block "clknet_bank${bank}_core_clk"]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        set xs {}
        set ys {}
        set index 0
        foreach {macro pins} $macros {
            set inst [$block findInst $macro]
            set leaf [odb::dbInst_create $block $master "clkbuf_bank${bank}_${index}_core_clk"]
            set leaf_net [odb::dbNet_create $block "clknet_bank${bank}_${index}_core_clk"]
            $leaf_net setSigType CLOCK
            [$leaf findITerm A] connect $net
            [$leaf findITerm Y] connect $leaf_net
            foreach pin $pins {
                [$inst findITerm $pin] connect $leaf_net
            }
            lassign [iterm_center [$inst findITerm [lindex $pins 0]]] x y
            $leaf setLocation [expr {round($x)}] [expr {round($y)}]
            $leaf setPlacementStatus PLACED
            lappend xs $x
            lappend ys $y
            incr index
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $driver setLocation [expr {round($x)}] [expr {round($y)}]
        $driver setPlacementStatus PLACED
        dict set drivers $bank [list $driver $net $x $y]
    }

    # Up to four passes: the first with the planned branch delay, each later
    # one with the delay measured in the pass before. The feed is the nearest
    # tree net that arrives no later than wanted, and a chain of buffers at
    # the bank makes up the rest, since no net near bank 0 arrives near the
    # wanted time and a far one adds wire delay that moves with the choice.
    set step 20.0
    # A far feed's wire also slows the branch, by an amount that changes
    # with each choice: bank 0 swung between feeds 40 and 113 um away and
    # never settled (run 07). Near feeds are taken, and pads make up time.
    set feed_ps_per_um 1.0
    set delays {}
    set best {}
    set pads {}
    dict for {bank entry} $drivers {
        dict set delays $bank $branch_delay
        dict set pads $bank {}
    }
    foreach pass {1 2 3 4} {
        set arrivals [dict filter [tree_net_arrivals] script {name entry} {
            expr {![string match clknet_bank* $name] && ![string match clknet_pad* $name]}
        }]
        dict for {bank entry} $drivers {
            lassign $entry driver net x y
            lassign [flop_arrival_near $x $y 60] mean count
            set target [expr {$mean - $lead - [dict get $delays $bank]}]
            set early [dict filter $arrivals script {name entry} {
                expr {[lindex $entry 0] <= $target}
            }]
            if {![dict size $early]} {
                set early $arrivals
            }
            lassign [nearest_tree_net $early $target $x $y $feed_ps_per_um] name time distance
            set count [expr {max(0, round(($target - $time) / $step))}]
            set chain [build_clock_pad $bank [$driver findITerm A] [$block findNet $name] $count $master $x $y [dict get $pads $bank]]
            dict set pads $bank $chain
            dict set feeds $bank [list $name $time $distance $mean $count]
        }
        set arrivals [tree_net_arrivals]
        set macros_now [clock_sink_groups]
        set settled 1
        dict for {bank entry} $drivers {
            lassign [dict get $feeds $bank] name time distance mean count
            set values {}
            dict for {pin corners} [dict get $macros_now "bank $bank macros"] {
                lappend values [dict get $corners slow]
            }
            set macro_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set error [expr {abs($mean - $macro_mean - $lead)}]
            dict set delays $bank [expr {$macro_mean - $time - $count * $step}]
            if {![dict exists $best $bank] || $error < [lindex [dict get $best $bank] 0]} {
                dict set best $bank [list $error $name $count]
            }
            if {$error > 10} {
                set settled 0
            }
            puts $record [format "pass %d bank %d from %-30s flops %6.1f  feed %6.1f  pad %d  macros %6.1f  lead %5.1f ps  %5.1f um" \
                $pass $bank $name $mean $time $count $macro_mean [expr {$mean - $macro_mean}] $distance]
        }
        if {$settled} break
    }
    dict for {bank entry} $drivers {
        lassign $entry driver net x y
        lassign [dict get $best $bank] error name count
        lassign [dict get $feeds $bank] last_name last_time last_distance last_mean last_count
        if {$name ne $last_name || $count != $last_count} {
            build_clock_pad $bank [$driver findITerm A] [$block findNet $name] $count $master $x $y [dict get $pads $bank]
            puts $record [format "bank %d back to %s with %d pad buffers, lead %.1f ps from the plan" $bank $name $count $error]
        }
    }
}

# A chain of buffers from a tree net to a clock input, placed beside it;
# the previous chain is removed first. Returns the chain's buffers.
proc build_clock_pad {label input feed count master x y previous} {
    set block [ord::get_db_block]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    foreach inst $previous {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    set chain {}
    set net $feed
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "clkbuf_pad${label}_${index}_core_clk"]
        set out [odb::dbNet_create $block "clknet_pad${label}_${index}_core_clk"]
        $out setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $out
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        $inst setPlacementStatus PLACED
        lappend chain $inst
        set net $out
    }
    $input connect $net
    return $chain
}

# The divider's clock gate is moved to the tree net that puts its flops on
# the target. The tree builder balances it with
# a chain of delay buffers that overshoots, which is removed.
proc hang_divider_gate {gate subtree_delay target record} {
    set block [ord::get_db_block]
    set inst [$block findInst $gate]
    set clock [$inst findITerm CLK]
    set arrivals [tree_net_arrivals]
    set mean $target
    set count 0
    set target [expr {$target - $subtree_delay}]
    lassign [iterm_center $clock] x y
    set chain [$clock getNet]
    dict for {name entry} $arrivals {
        if {[string match delaynet* $name]} {
            dict unset arrivals $name
        }
    }
    lassign [nearest_tree_net $arrivals $target $x $y] name time distance
    $clock connect [$block findNet $name]
    puts $record [format "%-40s from %-32s flops %6.1f ps (%4d)  net %6.1f ps  %5.1f um" \
        $gate $name $mean $count $time $distance]

    remove_dangling_delay $chain
}

# ==========================================================================
# Hold buffers
# ==========================================================================

proc instance_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Buffers that hold repair added since the given name set are marked, so
# that later stages and the final database can still count them
proc mark_hold_buffers {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        odb::dbIntProperty_create $inst hold_buffer 1
        incr count
    }
    puts "hold repair: $count buffers marked"
}

proc report_hold_buffers {file} {
    set count 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[odb::dbIntProperty_find $inst hold_buffer] eq "NULL"} continue
        set master [$inst getMaster]
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    set cell_area [dict get [cell_area_summary] cell_area]
    set out [open $file w]
    puts $out "hold_buffers     $count"
    puts $out [format "hold_area_um2    %.1f" $area]
    puts $out [format "cell_area_um2    %.1f" $cell_area]
    puts $out [format "hold_area_pct    %.2f" [expr {100.0 * $area / $cell_area}]]
    close $out
    puts [exec cat $file]
}

# ==========================================================================
# Stage timing
# ==========================================================================

# Slack at each corner in the flow's view, with the worst paths
proc report_stage_timing {name} {
    global report_dir
    set file $report_dir/$name.timing.rpt
    set out [open $file w]
    foreach corner $::loaded_corners {
        puts $out [format "%-5s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %7.1f  hold_tns_ps %9.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
    close $out
    puts [exec cat $file]
    if {"slow" in $::loaded_corners} {
        report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} >> $file
    }
    if {"fast" in $::loaded_corners} {
        report_checks -path_delay min -scenes fast -group_path_count 5 >> $file
    }
}

# ==========================================================================
# Fill and streaming
# ==========================================================================

# Gaps left in the rows after fill, with the length of each
proc report_unfilled_rows {file} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps 0
    set out [open $file w]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set x [$box xMin]
        set spans [expr {[dict exists $cells $y] ? [lsort -integer -index 0 [dict get $cells $y]] : {}}]
        foreach span $spans {
            lassign $span left right
            if {$right <= [$box xMin] || $left >= [$box xMax]} continue
            if {$left > $x} {
                incr gaps
                puts $out "gap [$row getName] x $x to $left"
            }
            set x [expr {max($x, $right)}]
        }
        if {$x < [$box xMax]} {
            incr gaps
            puts $out "gap [$row getName] x $x to [$box xMax]"
        }
    }
    puts $out "rows [llength [$block getRows]] gaps $gaps"
    close $out
    puts "fill: [llength [$block getRows]] rows, $gaps gaps"
    if {$gaps} {
        error "fill: $gaps gaps left in the rows, see $file"
    }
}

# The platform's KLayout technology with the LEF paths of this session, so
# that a DEF streamed from the build folder keeps its vias
proc write_klayout_tech {file} {
    global platform_dir tech_lef vt_flavours macro_lef
    file mkdir [file dirname $file]
    set lefs [concat [list $tech_lef] [lmap vt $vt_flavours {vt_lef $vt}] [list $macro_lef]]
    set text [exec cat $platform_dir/KLayout/asap7.lyt]
    set entries [join [lmap lef $lefs {expr {"<lef-files>[file normalize $lef]</lef-files>"}}] ""]
    regsub {<lef-files>.*?</lef-files>} $text $entries text
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

# ==========================================================================
# Register tree delay
# ==========================================================================

# The tree builder delays the ungated register tree with a chain of delay
# buffers to meet the latency of the gated branches, and overshoots. The
# chain is shortened until the ungated flops meet the target on average.
proc trim_register_delay {target record} {
    set block [ord::get_db_block]
    set root ""
    foreach inst [$block getInsts] {
        if {[string match clkbuf_regs_0_core_clk [$inst getName]]} {
            set root $inst
        }
    }
    if {$root eq ""} {
        error "trim_register_delay: no root buffer of the register tree"
    }

    # Chain from the root buffer upwards, nearest first
    set chain {}
    set net [[$root findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match delaybuf* [$driver getName]] || [llength [$net getITerms]] != 2} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    if {[llength $chain] < 2} {
        puts $record "register tree: no delay chain to trim"
        return
    }

    # Ungated flops hang on the nets of the ungated tree
    tree_net_arrivals
    set ungated_nets {}
    foreach entry [ungated_tree_drivers [$block findNet core_clk]] {
        dict set ungated_nets [[lindex $entry 1] getName] 1
    }
    set macros [::clock_arrival::macros]
    set ungated {}
    set gated {}
    foreach pin [sta::all_registers -clock_pins] {
        set inst [$pin instance]
        if {[[$inst cell] name] in $macros} continue
        set times [clock_arrival $pin core_clk]
        if {![dict exists $times slow]} continue
        set iterm [[sta::sta_to_db_inst $inst] findITerm [get_property $pin lib_pin_name]]
        if {[dict exists $ungated_nets [[$iterm getNet] getName]]} {
            lappend ungated [dict get $times slow]
        } else {
            lappend gated [dict get $times slow]
        }
    }
    set ungated_mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    set gated_mean [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]
    set first [dict get [clock_arrival [get_pins [[lindex $chain 0] getName]/Y] core_clk] slow]
    set last [dict get [clock_arrival [get_pins [[lindex $chain end] getName]/Y] core_clk] slow]
    set step [expr {($first - $last) / ([llength $chain] - 1)}]
    set count [expr {min([llength $chain] - 1, max(0, round(($ungated_mean - $target) / $step)))}]
    puts $record [format "register tree: ungated %6.1f ps (%d), gated %6.1f ps (%d), chain of %d at %4.1f ps, %d removed" \
        $ungated_mean [llength $ungated] $gated_mean [llength $gated] [llength $chain] $step $count]
    if {$count == 0} return

    set feed [[[lindex $chain [expr {$count - 1}]] findITerm A] getNet]
    set input [$root findITerm A]
    $input disconnect
    foreach driver [lrange $chain 0 [expr {$count - 1}]] {
        set out [[$driver findITerm Y] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $out
    }
    $input connect $feed
}

# Delay chain in front of the flops' subtree of a gated clock. The tree
# builder balances that subtree against the leaf gates below the same
# root, as if they were macros, and hang_gates moves those gates later, so
# the chain then only delays the flops. Buffers are taken out of it, from
# the root's end, until the flops' mean is nearest the target.
proc trim_branch_delay {root target record} {
    set block [ord::get_db_block]
    tree_net_arrivals $root
    set root_net [$block findNet $root]
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set first [$iterm getInst]
        if {![string match delaybuf* [$first getName]]} continue

        # Chain down to the subtree's own buffer
        set chain {}
        set inst $first
        while {1} {
            lappend chain $inst
            set out [[$inst findITerm Y] getNet]
            set loads [lmap load [$out getITerms] {
                if {[$load isInputSignal]} {set load} else continue
            }]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {![string match delaybuf* [$inst getName]]} break
        }
        if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
            puts $record [format "%-32s delay chain of %d ends on %d loads, kept" \
                $root [llength $chain] [llength $loads]]
            continue
        }
        set subtree $inst

        set times {}
        foreach sink [sinks_below [[$subtree findITerm Y] getNet]] {
            set time [iterm_arrival $sink core_clk]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set step [expr {([iterm_arrival [$subtree findITerm A] core_clk]
                         - [iterm_arrival [$first findITerm A] core_clk]) / [llength $chain]}]
        set count [expr {min([llength $chain], max(0, round(($mean - $target) / $step)))}]
        puts $record [format "%-32s flops %6.1f ps (%4d) below %s, chain of %d at %4.1f ps, %d removed" \
            $root $mean [llength $times] [$subtree getName] [llength $chain] $step $count]

        foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
            set feed [[$buffer findITerm A] getNet]
            set out [[$buffer findITerm Y] getNet]
            foreach load [$out getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $feed
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $out
        }
    }
}

# ==========================================================================
# Root gates
# ==========================================================================

# Register clock pins below a net, through buffers, inverters and gates
proc sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc iterm_arrival {iterm clock} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [clock_arrival $pin $clock]
    return [expr {[dict exists $times slow] ? [dict get $times slow] : ""}]
}

# Tree buffers whose only load went elsewhere
proc remove_dangling_delay {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^(delaybuf|clkbuf)} [$driver getName]]} break
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Each gate's clock pin moves to the net of the tree above it that puts the
# mean of its flops on the target. The tree builder balances the gates as
# macros with delay chains of its own, which left their domains up to 50 ps
# apart.
proc hang_gates {gates root target record {reach 60}} {
    global clock_buffer hang_net_moves
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pad_buffer $clock_buffer
    set pad_step 20.0
    set arrivals [dict filter [tree_net_arrivals $root] script {name entry} {
        expr {![string match delaynet* $name]}
    }]
    set moved {}
    set insts {}
    foreach inst [$block getInsts] {
        foreach pattern $gates {
            if {[string match $pattern [$inst getName]]} {
                lappend insts $inst
            }
        }
    }
    foreach inst $insts {
        set gate [$inst getName]
        lassign [expr {[string match ICG* [[$inst getMaster] getName]] ? {CLK GCLK} : {A Y}}] input output
        set clock [$inst findITerm $input]
        set times {}
        foreach sink [sinks_below [[$inst findITerm $output] getNet]] {
            set time [iterm_arrival $sink core_clk]
            if {$time ne ""} {
                lappend times $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set now [iterm_arrival $clock core_clk]
        set want [expr {$target - ($mean - $now)}]

        # Within a pad step of the target, a move gains less than the load
        # that it adds to its new net: 60 leaf buffers of the generators'
        # tree moved for 5 to 19 ps each and piled onto a few nets (run 07)
        if {abs($mean - $target) < $pad_step} {
            puts $record [format "%-32s flops %6.1f ps (%4d)  clock pin %6.1f ps  stays, near the target" \
                $gate $mean [llength $times] $now]
            continue
        }
        lassign [iterm_center $clock] x y
        set below {}
        foreach entry [ungated_tree_drivers [[$inst findITerm $output] getNet]] {
            dict set below [[lindex $entry 1] getName] 1
        }
        dict set below [[[$inst findITerm $output] getNet] getName] 1
        set candidates [dict filter $arrivals script {net entry} {
            expr {![dict exists $below $net]
                  && !([dict exists $moved $net] && [dict get $moved $net] >= $hang_net_moves)}
        }]
        lassign [nearest_tree_net $candidates $want $x $y] name time distance
        set old [$clock getNet]

        # A far net's wire costs more than the estimate allows: the
        # descriptor gate moved 130 um and its flops came out 51 ps late
        # (run 07). A gate that would move that far takes an earlier net
        # within reach instead, with a chain of buffers beside the gate.
        if {$distance > $reach && abs($now - $want) > $pad_step / 2} {
            set near [dict filter $candidates script {net entry} {
                lassign $entry net_time net_x net_y
                expr {abs($net_x - $x) + abs($net_y - $y) <= $reach * $dbu && $net_time <= $want}
            }]
            if {[dict size $near]} {
                lassign [nearest_tree_net $near $want $x $y 1.0] name time distance
                set wire [expr {0.3 * $distance}]
                set count [expr {max(0, round(($want - $time - $wire) / $pad_step))}]
                $clock disconnect
                set master [[ord::get_db] findMaster $pad_buffer]
                build_clock_pad g[incr ::clock_pad_count] $clock [$block findNet $name] $count $master $x $y {}
                dict incr moved $name
                remove_dangling_delay $old
                puts $record [format "%-32s flops %6.1f ps (%4d)  clock pin %6.1f ps  to %-30s %6.1f ps  %5.1f um  pad %d" \
                    $gate $mean [llength $times] $now $name $time $distance $count]
                continue
            }
        }

        # A gate stays where it is unless the move gains more than its wire
        # costs; a register-tree gate moved 105 um for 8 ps and its flops
        # came out 80 ps later
        if {abs($time - $want) + 0.3 * $distance >= abs($now - $want)} {
            puts $record [format "%-32s flops %6.1f ps (%4d)  clock pin %6.1f ps  stays on %s" \
                $gate $mean [llength $times] $now [$old getName]]
            continue
        }
        $clock disconnect
        $clock connect [$block findNet $name]
        dict incr moved $name
        remove_dangling_delay $old
        puts $record [format "%-32s flops %6.1f ps (%4d)  clock pin %6.1f ps  to %-30s %6.1f ps  %5.1f um" \
            $gate $mean [llength $times] $now $name $time $distance]
    }
}

# Buffers of a gated tree that clock flops straight, without a further gate
proc flop_buffers {root} {
    set names {}
    foreach entry [ungated_tree_drivers [[ord::get_db_block] findNet $root]] {
        lassign $entry inst net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                lappend names [$inst getName]
                break
            }
        }
    }
    return $names
}

# Overflowing global-route cells, as markers in the router's congestion report
proc congestion_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    return [regexp -all -line {^\s*violation type:} [exec cat $file]]
}
