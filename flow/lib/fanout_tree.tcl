# ==========================================================================
# fanout_tree.tcl
# Placed buffer tree for a high-fanout static net
# ==========================================================================

proc buffer_like {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# Buffers and delay cells that the placer and repair put on a net, removed,
# and their loads joined to the net again
proc remove_net_buffers {net} {
    set block [ord::get_db_block]
    set nets [list $net]
    set buffers {}
    set sinks {}
    set index 0
    while {$index < [llength $nets]} {
        set current [lindex $nets $index]
        incr index
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[buffer_like $inst]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    foreach inst $buffers {
        odb::dbInst_destroy $inst
    }
    foreach current [lrange $nets 1 end] {
        odb::dbNet_destroy $current
    }
    puts "fanout tree [$net getName]: [llength $buffers] buffers removed"
}

proc sink_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split sinks {iterm x y} in two at the median of the longer side, until
# each group holds at most `limit` sinks
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_sinks [lrange $sorted $half end] $limit]]
}

# One level: a buffer of `master` at the centre of each group, its output
# net taking over the group's sinks. A net named like its buffer would be
# read from SPEF as the buffer's pins (STA-1652). Returns the new buffers' inputs as the
# sinks of the next level.
proc buffer_groups {net sinks master limit prefix} {
    set block [ord::get_db_block]
    set master_object [[ord::get_db] findMaster $master]
    set half_width  [expr {[$master_object getWidth] / 2}]
    set half_height [expr {[$master_object getHeight] / 2}]
    set inputs {}
    set index 0
    foreach group [split_sinks $sinks $limit] {
        set name ${prefix}_$index
        incr index
        set x [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create $block $master_object $name]
        $buffer setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm Y] connect $output
        set input [$buffer findITerm A]
        $input connect $net
        lappend inputs [list $input $x $y]
    }
    return $inputs
}

# Leaves of `leaf_master` for at most `leaf_limit` sinks each, then
# branches of `branch_master` for at most `branch_limit` buffers each,
# level by level until the net itself drives no more than that
proc build_fanout_tree {net leaf_master leaf_limit branch_master branch_limit prefix} {
    remove_net_buffers $net
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[sink_location $iterm]]
        }
    }
    set count [llength $sinks]
    set sinks [buffer_groups $net $sinks $leaf_master $leaf_limit ${prefix}_leaf]
    set levels [list [llength $sinks]]
    set level 1
    while {[llength $sinks] > $branch_limit} {
        set sinks [buffer_groups $net $sinks $branch_master $branch_limit ${prefix}_branch$level]
        lappend levels [llength $sinks]
        incr level
    }
    puts "fanout tree [$net getName]: $count sinks, buffers by level $levels"
}
