# ==========================================================================
# check_floorplan.tcl
# Placed design held to floorplan and scan targets
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "3_3_place_gp"}]
set chain_file [expr {[info exists ::env(FLOW_CHECK_CHAINS)] ? $::env(FLOW_CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
open_stage $stage
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name value pass {limit ""}} {
    global failures
    set verdict [expr {$pass ? "pass" : "FAIL"}]
    if {!$pass} {
        incr failures
    }
    puts [format "%-28s %-36s %-22s %s" $name $value $limit $verdict]
}

proc microns {value} {
    global dbu
    return [expr {$value / $dbu}]
}

# ==========================================================================
# Outline and utilization
# ==========================================================================

set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {max($width, $height) / min($width, $height)}]
result aspect_ratio [format "%.3f (%.2f x %.2f um)" $aspect $width $height] [expr {$aspect <= $max_aspect}] "<= $max_aspect"

# Starting utilization as the floorplan derived it, before taps and ties
set derivation_file $report_dir/floorplan_derivation.txt
if {![file exists $derivation_file] ||
    ![regexp {starting utilization ([0-9.]+)} [exec cat $derivation_file] -> start]} {
    error "cannot read the starting utilization in $derivation_file"
}
result starting_utilization [format %.3f $start] [expr {abs($start - 0.53) <= 0.02 && $target_util == 0.53}] "0.53 +- 0.02"
set summary [cell_area_summary]
set placed [expr {([dict get $summary cell_area] + [dict get $summary macro_area]) * 1e6 / ([$core dx] * [$core dy] / $dbu / $dbu) / 1e6}]
puts [format "%-28s %.3f" placed_utilization $placed]

# ==========================================================================
# Macros
# ==========================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [llength $macros] [expr {[llength $macros] == 18}] "18"

set derivation [exec cat $derivation_file]
if {![regexp {pair channel ([0-9.]+) um, tag channel ([0-9.]+) um} $derivation -> pair_channel tag_channel]} {
    error "cannot read the channel widths in floorplan_derivation.txt"
}
set least_channel [expr {min($pair_channel, $tag_channel)}]
set keepout_x 1.08
set keepout_y 0.54

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set orientation_faults 0
set legality_faults 0
set channel_faults 0
set keepout_faults 0
set narrowest 1e9
set banks {}
foreach inst $macros {
    set name [$inst getName]
    set box [dict get $boxes $name]
    lassign $box x0 y0 x1 y1
    set orient [$inst getOrient]

    # Orientation keeps the pins on an upright side
    if {$orient ni {R0 MX MY R180}} {
        incr orientation_faults
        puts "  $name: orientation $orient"
    }

    # Inside the core, on the site and row grid, overlapping no other macro
    lassign $core_box cx0 cy0 cx1 cy1
    set on_grid [expr {($x0 - $cx0) % round($site_width * $dbu) == 0 && ($y0 - $cy0) % round($row_height * $dbu) == 0}]
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1 || !$on_grid || [$inst getPlacementStatus] ne "FIRM"} {
        incr legality_faults
        puts "  $name: outside the core, off the grid or not fixed"
    }
    dict for {other other_box} $boxes {
        if {$other ne $name && [overlap $box $other_box]} {
            incr legality_faults
            puts "  $name: overlaps $other"
        }
    }

    # The channel in front of the pin side is clear of macros
    set pins_west [expr {$orient in {R0 MX}}]
    set reach [expr {round($least_channel * $dbu)}]
    set front [expr {$pins_west ? [list [expr {$x0 - $reach}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $reach}] $y1]}]
    set clear 1e9
    dict for {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 || $oy1 <= $y0} continue
        if {$pins_west && $ox1 <= $x0} {
            set clear [expr {min($clear, $x0 - $ox1)}]
        } elseif {!$pins_west && $ox0 >= $x1} {
            set clear [expr {min($clear, $ox0 - $x1)}]
        }
    }
    set clear [expr {min($clear, $pins_west ? $x0 - $cx0 : $cx1 - $x1)}]
    set narrowest [expr {min($narrowest, $clear)}]
    if {$clear < $reach} {
        incr channel_faults
        puts [format "  %s: %.2f um in front of its pins" $name [microns $clear]]
    }

    # Rows keep out of the halo around the macro
    set halo [list [expr {$x0 - round($keepout_x * $dbu) + 1}] [expr {$y0 - round($keepout_y * $dbu) + 1}] \
        [expr {$x1 + round($keepout_x * $dbu) - 1}] [expr {$y1 + round($keepout_y * $dbu) - 1}]]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[overlap $halo [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]]} {
            incr keepout_faults
            puts "  $name: row [$row getName] inside the keep-out"
            break
        }
    }

    set property [odb::dbIntProperty_find $inst staging_bank]
    if {$property eq "NULL"} {
        error "cannot read the bank of $name"
    }
    dict lappend banks [$property getValue] [expr {($x0 + $x1) / 2}]
}
result macro_orientation "$orientation_faults faults" [expr {$orientation_faults == 0}] "R0 MX MY R180"
result macro_legality "$legality_faults faults" [expr {$legality_faults == 0}] "in core, on grid, apart"
result pin_side_channels [format "narrowest %.2f um" [microns $narrowest]] [expr {$channel_faults == 0}] [format ">= %.2f um" $least_channel]
result macro_keepouts "$keepout_faults faults" [expr {$keepout_faults == 0}] "$keepout_x x $keepout_y um"
set bank_order [expr {[tcl::mathfunc::max {*}[dict get $banks 0]] < [tcl::mathfunc::min {*}[dict get $banks 1]]}]
result bank_order [expr {$bank_order ? "port 0 west of port 1" : "mixed"}] $bank_order "port 1 east"

# Columns of at most two macros
set tallest 0
foreach inst $macros {
    lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
    set stack 1
    set top $y1
    set grown 1
    while {$grown} {
        set grown 0
        dict for {other other_box} $boxes {
            lassign $other_box ox0 oy0 ox1 oy1
            if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $top && $oy0 - $top < round(2 * $keepout_y * $dbu)} {
                incr stack
                set top $oy1
                set grown 1
            }
        }
    }
    set tallest [expr {max($tallest, $stack)}]
}
result column_height "$tallest macros" [expr {$tallest <= 2}] "<= 2"

# ==========================================================================
# Pins
# ==========================================================================

set die [$block getDieArea]
set half [expr {([$die xMin] + [$die xMax]) / 2}]
set rules {
    core_clk       south {M5 M7}
    core_*         west  {M4 M6}
    desc_*         west  {M4 M6}
    res0_*         north {M5 M7}
    res1_*         north {M5 M7}
    mem_*          east  {M4 M6}
    s_axil_*       south {M5 M7}
    axil_clk_phase south {M5 M7}
    scan_*         south {M5 M7}
    VDD            any   {M7}
    VSS            any   {M7}
}
set pin_faults 0
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_boxes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend pin_boxes $box
        }
    }
    if {![llength $pin_boxes]} {
        incr pin_faults
        puts "  $name: not placed"
        continue
    }
    set rule ""
    foreach {pattern side layers} $rules {
        if {[string match $pattern $name]} {
            set rule [list $side $layers]
            break
        }
    }
    if {$rule eq ""} {
        incr pin_faults
        puts "  $name: no side rule"
        continue
    }
    lassign $rule side layers
    foreach box $pin_boxes {
        incr pins
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [dict create \
            west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set found [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        set fault [expr {$layer ni $layers || ($side ne "any" && $found ne $side)}]
        if {[string match res0_* $name] && $x >= $half} { set fault 1 }
        if {[string match res1_* $name] && $x < $half} { set fault 1 }
        if {$name eq "core_clk" && abs($x - $half) > 5 * $dbu} { set fault 1 }
        if {$fault} {
            incr pin_faults
            puts [format "  %s: %s edge at x %.2f um on %s" $name $found [microns $x] $layer]
        }
    }
}
result pin_sides "$pins pin shapes, $pin_faults faults" [expr {$pin_faults == 0 && $pins > 0}] "sides and layers"

# Memory pins stay off the stretch of the east edge that faces the tier
set tier_bottom [tcl::mathfunc::min {*}[lmap box [dict values $boxes] {lindex $box 1}]]
set tier_top [tcl::mathfunc::max {*}[lmap box [dict values $boxes] {lindex $box 3}]]
set facing 0
foreach bterm [$block getBTerms] {
    if {![string match mem_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box yMax] > $tier_bottom && [$box yMin] < $tier_top} {
            incr facing
        }
    }
}
result east_pins_off_tier "$facing memory pins facing it" [expr {$facing == 0}] \
    [format "none at y %.2f to %.2f um" [microns $tier_bottom] [microns $tier_top]]

# ==========================================================================
# Routing layers
# ==========================================================================

set allowed {M1 M2 M3 M4 M5 M6 M7}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[[$wire getTechLayer] getName] ni $allowed} {
                incr high_shapes
            }
        }
    }
}
set layer_range "$min_route_layer-$max_route_layer"
set settings_ok [expr {$max_route_layer eq "M7" && $min_route_layer in $allowed && $min_clock_layer in $allowed}]
result routing_layers "signal $layer_range, $high_shapes supply shapes above M7" \
    [expr {$settings_ok && $high_shapes == 0}] "M1 to M7"

# ==========================================================================
# Scan chains
# ==========================================================================

if {![file exists $chain_file]} {
    error "cannot read $chain_file"
}
set listed {}
foreach line [split [exec cat $chain_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line chain position inst cell
    dict lappend listed $chain $inst
}

# Nets reached from a net through buffers, which repair may have inserted
proc buffered_nets {net} {
    set reached [list $net]
    set index 0
    while {$index < [llength $reached]} {
        set current [lindex $reached $index]
        incr index
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend reached [$output getNet]
            }
        }
    }
    return $reached
}

# The chain element fed by a net: a scan input or a lockup latch
proc next_element {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set pin [[$iterm getMTerm] getName]
            set cell [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDF* $cell]) || ($pin eq "D" && [string match DLL* $cell])} {
                return $iterm
            }
        }
    }
    return ""
}

# Walk each chain from its scan input to its scan output
set enable_nets [lmap net [buffered_nets [[$block findBTerm $scan_enable] getNet]] {$net getName}]
set lengths {}
set walk_faults 0
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "cannot find the scan ports of chain $chain"
    }
    set net [$in_term getNet]
    set walked {}
    set flops 0
    while {$net ne "NULL" && [set element [next_element $net]] ne ""} {
        set inst [$element getInst]
        lappend walked [string map {\\ {}} [$inst getName]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr flops
            if {[[[$inst findITerm SE] getNet] getName] ni $enable_nets} {
                incr walk_faults
                puts "  [$inst getName]: SE not on $scan_enable"
            }
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
        if {[llength $walked] > 100000} break
    }
    set ends [expr {$net ne "NULL" && [$out_term getNet] in [buffered_nets $net]}]
    set matches [expr {[dict exists $listed $chain] && [dict get $listed $chain] eq $walked}]
    if {!$ends || !$matches} {
        incr walk_faults
        puts "  chain $chain: ends at scan output $ends, equals the chain file $matches"
    }
    lappend lengths $flops
    incr chained $flops
}
set flop_count 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flop_count
    }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result scan_chains "[llength $lengths] chains, $walk_faults faults" [expr {[llength $lengths] == 16 && $walk_faults == 0}] "16 traced"
result scan_balance "$shortest to $longest flops" [expr {$longest - $shortest <= 1 && $shortest > 0}] "within 1 flop"
result scan_coverage "$chained of $flop_count flops" [expr {$chained == $flop_count}] "every scan flop"
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
result plain_flops $plain [expr {$plain == 0}] "0"

puts ""
if {$failures} {
    puts "check_floorplan: $failures FAILED"
    exit 1
}
puts "check_floorplan: all passed"
