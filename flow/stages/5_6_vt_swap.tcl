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

# Cells on a clock net keep their threshold, except a capturing register
# when `register` is set. Its clock pin load grows by 3% (SDFHx1 at SS,
# 0.462 fF in LVT and 0.476 fF in SLVT), which moves no arrival.
proc slvt_twin {inst {register 0}} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base vt]} {
        return NULL
    }
    if {!($register && [[$inst getMaster] isSequential])} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return NULL
            }
        }
    }
    return [[ord::get_db] findMaster ${base}SL]
}

# Drivers of the nets over the slew limit, at either corner. A driver
# already in SLVT gets a sharper input from its own drivers instead.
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
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr swapped
                continue
            }
            foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
                foreach upstream [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                    set source [$block findInst [get_full_name [$upstream instance]]]
                    if {$source eq "NULL"} continue
                    set twin [slvt_twin $source]
                    if {$twin eq "NULL"} continue
                    $source swapMaster $twin
                    incr swapped
                }
            }
        }
    }
    puts "slew: $swapped drivers to SLVT"
    return $swapped
}

# Every cell of the worst paths to each endpoint within the margin, the
# capturing register included, round by round until no endpoint is short.
# A round that looks at one path per endpoint stopped with 8 endpoints
# short in 5_5_repair, because the next path to the same endpoint still
# held LVT cells. The one endpoint left short in run 12 (-2.6 ps at SS)
# had every cell in SLVT but its LVT register, whose setup time is longer.
proc swap_setup_paths {margin paths rounds spef} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        set chosen {}
        set endpoints 0
        foreach path [find_timing_paths -path_delay max -group_path_count 5000 \
                          -endpoint_path_count $paths -slack_max $margin] {
            incr endpoints
            set points [get_property $path points]
            set last [lindex $points end]
            foreach point $points {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set inst [$block findInst [get_full_name [$pin instance]]]
                if {$inst eq "NULL"} continue
                set twin [slvt_twin $inst [expr {$point eq $last}]]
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
# A net named like an instance has its inner nodes taken for pins of that
# instance by a SPEF reader (STA-1652), which then drops them. The scan
# enable tree is named apart since run 12, and any other such net is
# renamed after the swaps, which read the old extraction under the old
# names.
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
