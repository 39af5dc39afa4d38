# ==========================================================================
# route_hazards.tcl
# Kept wires that stop an incremental detailed route
# ==========================================================================

# Segments of a net's wire as {layer x0 y0 ext0 x1 y1 ext1}, where an end's
# extension is -1 when the wire gives none
proc wire_segments {wire} {
    # One decoder serves every call; a decoder deleted here was freed twice
    if {![info exists ::wire_decoder]} {
        set ::wire_decoder [odb::dbWireDecoder]
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set segments {}
    set layer ""
    set points {}
    set flush {
        for {set k 0} {$k < [llength $points] - 1} {incr k} {
            lassign [lindex $points $k] x0 y0 e0
            lassign [lindex $points [expr {$k + 1}]] x1 y1 e1
            if {$k > 0} { set e0 -1 }
            lappend segments [list $layer $x0 $y0 $e0 $x1 $y1 $e1]
        }
    }
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            eval $flush
            set layer [[$decoder getLayer] getName]
            set points {}
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend points [concat [$decoder getPoint] -1]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend points [$decoder getPoint_ext]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            eval $flush
            set layer [[$decoder getLayer] getName]
            set points [lrange $points end end]
        }
    }
    eval $flush
    return $segments
}

# Nets whose kept wires stop the incremental detailed route. A router tile
# collects a net's pins from the ends of its existing wires, then keeps the
# access points inside the tile, and stops with DRT-1231 when none is left.
# An M2 wire end with zero extension that lies on a gcell line, inside an M2
# pin shape of its own net, gives such a pin once a tile edge falls on that
# line (runs/12_scan_enable_tree.rst). These nets lose their wires and are
# routed again.
proc pin_hazard_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set xlines {}
    set ylines {}
    foreach x [$grid getGridX] { dict set xlines $x 1 }
    foreach y [$grid getGridY] { dict set ylines $y 1 }
    set hazards {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set rects {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] ne "M2"} continue
                lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        if {![llength $rects]} continue
        foreach segment [wire_segments $wire] {
            lassign $segment layer x0 y0 e0 x1 y1 e1
            if {$layer ne "M2"} continue
            set horizontal [expr {$y0 == $y1}]
            foreach {x y e} [list $x0 $y0 $e0 $x1 $y1 $e1] {
                if {$e != 0} continue
                if {$horizontal ? ![dict exists $xlines $x] : ![dict exists $ylines $y]} continue
                foreach rect $rects {
                    lassign $rect rx0 ry0 rx1 ry1
                    if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} {
                        dict set hazards [$net getName] [list $x $y]
                    }
                }
            }
        }
    }
    return $hazards
}
