# ==========================================================================
# floorplan.tcl
# Outline, staging macros, pins and taps of slothbear_ldb
# ==========================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $report_dir/floorplan_derivation.txt w]

proc note {text} {
    global record
    puts $text
    puts $record $text
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc snap_down {value grid} {
    return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# ==========================================================================
# Staging macros by bank
# ==========================================================================

# A data macro's bank and slice follow from the return bit on its first write
# data pin. The tag macro joins the bank whose data macros share most of its
# hierarchical name.
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} continue
    set net [[$inst findITerm "wdata_in\[0\]"] getNet]
    set port ""
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^mem_ret(\d)_data\[(\d+)\]$} [$bterm getName] -> port bit]} break
        }
    }
    if {$port ne ""} {
        dict lappend data_macros $port [list [expr {$bit / 64}] $inst]
    } else {
        lappend tag_macros $inst
    }
}
if {[dict size $data_macros] != 2 || [llength $tag_macros] != 2} {
    error "floorplan: expected two banks of data macros and two tag macros, found [dict size $data_macros] and [llength $tag_macros]"
}

proc common_prefix {a b} {
    set length 0
    foreach x [split $a .] y [split $b .] {
        if {$x ne $y} break
        incr length
    }
    return $length
}

set bank_macros {}
foreach port {0 1} {
    set slices [lsort -integer -index 0 [dict get $data_macros $port]]
    if {[llength $slices] != 8} {
        error "floorplan: bank $port has [llength $slices] data macros, not 8"
    }
    dict set bank_macros $port data [lmap slice $slices {lindex $slice 1}]
}
foreach tag $tag_macros {
    set best -1
    foreach port {0 1} {
        set shared [common_prefix [$tag getName] [[lindex [dict get $bank_macros $port data] 0] getName]]
        if {$shared > $best} {
            set best $shared
            set tag_port $port
        }
    }
    if {[dict exists $bank_macros $tag_port tag]} {
        error "floorplan: both tag macros match bank $tag_port"
    }
    dict set bank_macros $tag_port tag $tag
}

# ==========================================================================
# Channel widths from pin counts
# ==========================================================================

set macro_master [[ord::get_db] findMaster $macro_name]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Distinct nets on the macros' pins, tie nets left out (repair puts a tie
# beside each macro)
proc channel_nets {macros} {
    set nets {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict size $nets]
}

# Vertical tracks per um on M3, M5 and M7, of which half are taken to be
# free for through nets beside cell pins, supply straps and vias
set vertical_tracks [expr {0.5 * (1 / 0.036 + 1 / 0.048 + 1 / 0.064)}]
set keepout_x 1.08
set keepout_y 0.54

# A net leaves a channel at its north or its south end, so the section at
# mid-height carries about half of the pair's nets
set pair_nets [channel_nets [lrange [dict get $bank_macros 1 data] 0 3]]
set pair_channel [snap [expr {$pair_nets / 2.0 / $vertical_tracks + 2 * $keepout_x}] 0.432]
set tag_nets [channel_nets [list [dict get $bank_macros 1 tag]]]
set tag_channel [snap [expr {$tag_nets / $vertical_tracks + 2 * $keepout_x}] 0.432]
note "channels: $pair_nets nets on a facing pair, [format %.1f $vertical_tracks] free vertical tracks per um"
note [format "channels: pair channel %.3f um, tag channel %.3f um (%d nets, all through one end)" $pair_channel $tag_channel $tag_nets]

# ==========================================================================
# Outline
# ==========================================================================

# Standard cells with scan flops, and macros, at the starting utilization
set summary [cell_area_summary]
set cell_area [dict get $summary cell_area]
set macro_area [dict get $summary macro_area]
set core_area [expr {($cell_area + $macro_area) / $target_util}]
note [format "outline: cells %.1f um2 + macros %.1f um2 at %.2f gives a core of %.1f um2" \
    $cell_area $macro_area $target_util $core_area]

# West to east: west logic, bank 0 (tag, two facing pairs), the channel of
# bank 1's tag, bank 1 (tag, two facing pairs), east strip
set column_pitch [snap $macro_width $site_width]
set pair_width [expr {2 * $column_pitch + $pair_channel}]
set bank_width [expr {$column_pitch + 2 * $pair_width}]
set tier_width [expr {$pair_channel + $bank_width + $tag_channel + $bank_width + $pair_channel}]
set core_width [snap [expr {max(sqrt($core_area), $tier_width)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
note [format "outline: macro tier needs %.1f um, core %.3f x %.3f um, aspect %.2f" \
    $tier_width $core_width $core_height [expr {$core_width / $core_height}]]

# The outline is fixed from the synthesis at RTL freeze, from 8,270.9 um2
# of cells with scan flops and 4,213.4 um2 of macros at 53%. It replaced
# 152.388 x 146.340 um, set at the synthesis that chose 8 streams, after the
# protocol rules and the timing and idle-power fixes added about 680 um2.
set fixed_core {153.522 153.630}
lassign $fixed_core core_width core_height
note [format "outline: fixed core %.3f x %.3f um, starting utilization %.3f" \
    $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$tier_width > $core_width} {
    error "floorplan: the macro tier needs [format %.1f $tier_width] um, more than the fixed core width"
}
if {$core_width / $core_height > $max_aspect} {
    error "floorplan: aspect ratio [format %.2f [expr {$core_width / $core_height}]] exceeds $max_aspect"
}

set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_rules

# ==========================================================================
# Macro tier
# ==========================================================================

# Each read-out gets twice its cell area between its bank and its half of
# the north edge
set readout_area 0.0
if {[file exists $report_dir/synth_modules.txt]} {
    set text [exec cat $report_dir/synth_modules.txt]
    foreach {-> area} [regexp -all -inline {Chip area for module '[^']*ldb_readout[^']*': ([0-9.]+)} $text] {
        set readout_area [expr {max($readout_area, $area)}]
    }
}
if {$readout_area == 0.0} {
    set readout_area 1440.0
    note "read-out: no module count yet, planned area $readout_area um2 taken"
}
set north_height [snap [expr {2 * $readout_area / ($core_width / 2)}] 2.16]
set tier_top [expr {$margin + $core_height - $north_height}]
set tier_bottom [snap [expr {$tier_top - 2 * $macro_height}] 2.16]
note [format "read-out: %.1f um2 a port, north region %.2f um high" $readout_area $north_height]
note [format "tier: y %.2f to %.2f, south region %.2f um high" \
    $tier_bottom [expr {$tier_bottom + 2 * $macro_height}] [expr {$tier_bottom - $margin}]]

# The bank is kept on the instance for the floorplan check
proc place_staging_macro {inst x y orientation port} {
    global dbu
    odb::dbIntProperty_create $inst staging_bank $port
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Pairs face their pins across a channel: MY on the west side, R0 on the
# east. The tag macro stands at the bank's west end, pins west, on the upper
# row next to the read-out.
set bank_x(1) [snap_down [expr {$margin + $core_width - $pair_channel - $bank_width}] $site_width]
set bank_x(0) [snap_down [expr {$bank_x(1) - $tag_channel - $bank_width}] $site_width]
set upper [snap [expr {$tier_bottom + $macro_height}] 2.16]
foreach port {0 1} {
    set x $bank_x($port)
    set tag [dict get $bank_macros $port tag]
    place_staging_macro $tag $x $upper R0 $port
    set x [expr {$x + $column_pitch}]
    set data [dict get $bank_macros $port data]
    for {set column 0} {$column < 4} {incr column} {
        set orientation [expr {$column % 2 ? "R0" : "MY"}]
        place_staging_macro [lindex $data [expr {2 * $column}]] $x $tier_bottom $orientation $port
        place_staging_macro [lindex $data [expr {2 * $column + 1}]] $x $upper $orientation $port
        set x [expr {$x + $column_pitch + ($column % 2 ? 0 : $pair_channel)}]
    }
    note [format "bank %d: x %.2f to %.2f, tag %s" $port $bank_x($port) $x [$tag getName]]
}

# ==========================================================================
# Pins
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/pins.tcl

# ==========================================================================
# Keep-outs, taps and ties
# ==========================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $keepout_x -halo_width_y $keepout_y
note "keep-out: $keepout_x um beside and $keepout_y um above and below each macro"

foreach {cell pin} [concat $tie_high $tie_low] {
    set lib_cell [lindex [get_lib_cells */$cell] 0]
    repair_tie_fanout -separation 5 [get_name [get_property $lib_cell library]]/$cell/$pin
}

close $record
