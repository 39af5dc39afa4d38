# ==========================================================================
# 5_6_vt_swap.tcl
# Setup and slew by threshold swap on the routed layout
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

# SLVT cells have the same footprint and pins as their LVT and RVT twins,
# so a swap changes no wire, and the routed layout and its extraction
# stay valid. This stage moves and routes nothing.
set routed_spef $build_dir/5_5_repair.spef

open_stage 5_5_repair
read_tree_constraints

# Both corners are loaded, so axil_clk's latency mixes them (5_3_eco.tcl)
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]

read_extracted $routed_spef
report_stage_timing 5_6_vt_swap.before
report_electrical $report_dir/5_6_vt_swap.before.electrical.rpt

# ==========================================================================
# Swaps
# ==========================================================================

proc slvt_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base vt]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return NULL
        }
    }
    return [[ord::get_db] findMaster ${base}SL]
}

# Drivers of the nets over the slew limit, at either corner
proc swap_slew_drivers {} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set swapped 0
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "slew report: pin [lindex $line 0] not found"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [$block findInst [get_full_name [$driver instance]]]
            if {$inst eq "NULL"} continue
            set twin [slvt_twin $inst]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
    }
    puts "slew: $swapped drivers to SLVT"
    return $swapped
}

# Every cell of the worst paths to each endpoint within the margin, round
# by round until no endpoint is short. A round that looks at one path per
# endpoint stopped with 8 endpoints short in 5_5_repair, because the next
# path to the same endpoint still held LVT cells.
proc swap_setup_paths {margin paths rounds spef} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set chosen {}
        set endpoints 0
        foreach path [find_timing_paths -path_delay max -group_path_count 5000 \
                          -endpoint_path_count $paths -slack_max $margin] {
            incr endpoints
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [$block findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL"} continue
                set twin [slvt_twin $inst]
                if {$twin ne "NULL"} {
                    dict set chosen [$inst getName] $twin
                }
            }
        }
        dict for {name twin} $chosen {
            [$block findInst $name] swapMaster $twin
        }
        puts "setup round $round: $endpoints paths short, [dict size $chosen] cells to SLVT"
        if {[dict size $chosen] == 0} break
        read_extracted $spef
    }
}

set slew_rounds 3
for {set round 1} {$round <= $slew_rounds} {incr round} {
    if {[swap_slew_drivers] == 0} break
    read_extracted $routed_spef
}

set vt_setup_margin 5
swap_setup_paths $vt_setup_margin 5 10 $routed_spef

# Net names
# The scan enable tree's nets carry their buffers' names (3_4_resizer), and
# a SPEF reader then takes the nets' inner nodes for pins of the buffers
# (STA-1652) and drops them. Each such net is renamed after the swaps,
# which read the old extraction under the old names.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "nets renamed: $renamed"

# ==========================================================================
# Result on the unchanged extraction
# ==========================================================================

save_stage 5_6_vt_swap
report_stage 5_6_vt_swap
report_stage_timing 5_6_vt_swap
report_electrical $report_dir/5_6_vt_swap.electrical.rpt
