# ==========================================================================
# abstract.tcl
# LEF abstract against the floorplan's pins and outline
# ==========================================================================

source flow/slothbear_ldb/setup.tcl

read_db $::env(CHECK_DATABASE)
read_lef $::env(CHECK_LEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "no macro $design in $::env(CHECK_LEF)"
}
set width [$master getWidth]
set height [$master getHeight]
set problems {}

# ==========================================================================
# Pin regions of the floorplan script
# ==========================================================================

# The floorplan's pin script runs with its pin commands recording their
# arguments, so that sides, ranges and layers come from the script itself
proc options {words} {
    set found {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set next [lindex $words [expr {$i + 1}]]
        if {$i + 1 < [llength $words] && ![string match -* $next]} {
            dict set found [lindex $words $i] $next
            incr i
        } else {
            dict set found [lindex $words $i] 1
        }
    }
    return $found
}
proc set_io_pin_constraint {args} {
    set found [options $args]
    foreach name [dict get $found -pin_names] {
        if {![dict exists $::regions $name]} {
            dict set ::regions $name [split [dict get $found -region] :]
        }
    }
}
proc place_pin {args} {
    set found [options $args]
    dict set ::fixed [dict get $found -pin_name] [list [dict get $found -layer] [dict get $found -location]]
}
proc place_pins {args} {
    set found [options $args]
    set ::edge_layers [dict create left [dict get $found -hor_layers] right [dict get $found -hor_layers] \
        top [dict get $found -ver_layers] bottom [dict get $found -ver_layers]]
}
set regions {}
set fixed {}
source flow/$design/pins.tcl

# ==========================================================================
# Signal pins
# ==========================================================================

proc edge_of {box width height} {
    lassign $box xmin ymin xmax ymax
    if {$xmin == 0} { return left }
    if {$xmax == $width} { return right }
    if {$ymin == 0} { return bottom }
    if {$ymax == $height} { return top }
    return inside
}

set block_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend block_pins [$bterm getName]
    }
}
set checked 0
set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
            dict set supply_layers [lindex $shape 0] 1
        }
        continue
    }
    if {$name ni $block_pins} {
        lappend problems "$name: not a port of the block"
        continue
    }
    if {[llength $shapes] != 1} {
        lappend problems "$name: [llength $shapes] shapes"
        continue
    }
    lassign [lindex $shapes 0] layer xmin ymin xmax ymax
    set edge [edge_of [lrange [lindex $shapes 0] 1 end] $width $height]
    set along [expr {$edge in {left right} ? ($ymin + $ymax) / 2.0 / $dbu : ($xmin + $xmax) / 2.0 / $dbu}]
    if {[dict exists $fixed $name]} {
        lassign [dict get $fixed $name] wanted location
        lassign $location x y
        set wanted_edge [edge_of [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] -1 -1] $width $height]
        if {$layer ne $wanted || $edge ne $wanted_edge || $xmin > $x * $dbu || $xmax < $x * $dbu} {
            lappend problems "$name: $layer on $edge at $along um, script places it on $wanted at $location"
        }
    } elseif {[dict exists $regions $name]} {
        lassign [dict get $regions $name] wanted range
        if {$edge ne $wanted} {
            lappend problems "$name: on $edge, script gives $wanted"
        } elseif {$layer ni [dict get $edge_layers $edge]} {
            lappend problems "$name: $layer, script gives [dict get $edge_layers $edge] on $wanted"
        } elseif {$range ne "*"} {
            lassign [split $range -] low high
            if {$along < $low || $along > $high} {
                lappend problems "$name: at $along um, outside $range on $wanted"
            }
        }
    } else {
        lappend problems "$name: no region in the pin script"
    }
    incr checked
}
foreach name $block_pins {
    if {[$master findMTerm $name] eq "NULL"} {
        lappend problems "$name: port missing from the LEF"
    }
}
if {[dict keys $supply_layers] ne {M7}} {
    lappend problems "supply pins on [dict keys $supply_layers], not M7 alone"
}

# ==========================================================================
# Obstructions
# ==========================================================================

set covered {}
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set obstructed $layer 1
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered $layer 1
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $covered $layer]} {
        lappend problems "$layer: no obstruction over the whole block"
    }
}
foreach layer {M8 M9} {
    if {[dict exists $obstructed $layer]} {
        lappend problems "$layer: obstruction in the abstract"
    }
}

# ==========================================================================
# Outline
# ==========================================================================

set die [$block getDieArea]
if {[$die dx] != $width || [$die dy] != $height} {
    lappend problems "LEF size [expr {double($width) / $dbu}] x [expr {double($height) / $dbu}] um, die [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um"
}

puts "pins_checked     $checked"
puts "supply_layers    [dict keys $supply_layers]"
puts "obstructions     [dict keys $obstructed]"
puts [format "lef_um           %.3f %.3f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
foreach problem [lrange $problems 0 19] {
    puts "problem: $problem"
}
puts "ABSTRACT [expr {[llength $problems] ? "FAIL" : "PASS"}] [llength $problems]"
