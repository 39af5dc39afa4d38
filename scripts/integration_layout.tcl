# ==========================================================================
# integration_layout.tcl
# Pins, macro tier and M7 straps of a database
# ==========================================================================

read_db $::env(FIGURES_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set out [open $::env(FIGURES_TABLE) w]

proc microns {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

puts $out "dbu\t$dbu"
puts $out [join [list die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \t]
puts $out [join [list core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \t]

# Pins, one line per box
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [join [list pin [$bterm getName] [[$box getTechLayer] getName] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
            incr boxes
        }
    }
    if {$boxes == 0} {
        error "port [$bterm getName] has no pin shape"
    }
}

# Macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [join [list macro [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
    }
}

# Supply straps on M7
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} {
                continue
            }
            puts $out [join [list strap [$net getName] [$net getSigType] \
                [microns [$sbox xMin]] [microns [$sbox yMin]] [microns [$sbox xMax]] [microns [$sbox yMax]]] \t]
        }
    }
}
close $out
