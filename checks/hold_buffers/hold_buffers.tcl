# ==========================================================================
# hold_buffers.tcl
# Hold-buffer area as a share of cell area
# ==========================================================================

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The resizer names every buffer that hold repair inserts hold<N>, and the
# ECO rounds name their delay cells hold_pin_<N>; both names survive
# resizing. Cell area counts standard cells without taps, fill and decap,
# as sign-off's placement figures do.
set hold_pattern {^hold([0-9]+$|_pin_[0-9]+$)}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [regexp {^(DECAP|FILL)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
        dict incr masters [$master getName]
    }
}
if {$cell_area <= 0} {
    error "no standard cells in $::env(CHECK_DATABASE)"
}

puts "hold buffers: instances named $hold_pattern, the names of every hold repair buffer and ECO delay cell"
dict for {name count} $masters {
    puts [format "  %-24s %6d" $name $count]
}
puts [format "hold buffers     %d" $hold_count]
puts [format "hold_area_um2    %.1f" $hold_area]
puts [format "cell_area_um2    %.1f" $cell_area]
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "CHECK hold_buffers %s %.2f%% 8%%" [expr {$share < 8.0 ? "PASS" : "FAIL"}] $share]
