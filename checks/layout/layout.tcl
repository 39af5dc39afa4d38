# ==========================================================================
# layout.tcl
# Final utilization and aspect ratio
# ==========================================================================

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "no core area in $::env(CHECK_DATABASE)"
}

# Utilization as sign-off states it: cells, taps and macros over the core,
# without fill and decap
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(DECAP|FILL)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Aspect ratio of the outline, longer side over shorter
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]

puts [format "die_um           %.3f x %.3f" $width $height]
puts [format "core_um          %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "core_area_um2    %.1f" $core_area]
puts [format "cell_area_um2    %.1f" $cell_area]
puts [format "tap_area_um2     %.1f" $tap_area]
puts [format "macro_area_um2   %.1f" $macro_area]
puts [format "utilization_pct  %.1f (starting target 53, judged at the floorplan)" $utilization]
puts [format "CHECK layout %s %.3f 1.3 (aspect ratio; utilization %.1f%%)" \
    [expr {$aspect <= 1.3 ? "PASS" : "FAIL"}] $aspect $utilization]
