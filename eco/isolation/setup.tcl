# ==========================================================================
# setup.tcl
# Return data isolation: hold and setup on the changed paths by threshold swap
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/lib/eco.tcl

# The routed ECO's extraction, read before the constraints as sign-off does
open_stage 8_2_isolation_route
set routed_spef $build_dir/8_2_isolation_route.spef
estimate_parasitics -placement
read_extracted $routed_spef
read_tree_constraints
# Both corners are loaded, so axil_clk's latency mixes them (5_3_eco.tcl)
set_false_path -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_false_path -from [get_clocks axil_clk] -to [get_clocks core_clk]
report_stage_timing 8_3_isolation_setup.before

# Hold. A gate at the pin of a bit whose port drives a long wire to a
# repeater now drives that wire in place of the port. In run 19's fourth
# layout the path from mem_ret0_data[235] through its gate and wire2073
# into a staging macro had -0.1 ps of hold at FF (release 1.0: +8.3 ps on
# the worst such bit). A gate on a path within 3 ps of failing hold takes
# its RVT twin, which is slower and has the same layout.
proc swap_gate_hold {margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set chosen {}
    set endpoints 0
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        incr endpoints
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [$pin instance]]
            if {![string match isolation_*_gate $name]} continue
            set inst [$block findInst $name]
            if {![regexp {^(.*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> base]} continue
            dict set chosen $name [$db findMaster ${base}R]
        }
    }
    dict for {name slow} $chosen {
        [$block findInst $name] swapMaster $slow
    }
    puts "hold: $endpoints endpoints within $margin ps, [dict size $chosen] gates to RVT"
    return [dict size $chosen]
}
set isolation_hold_margin 3
set slowed [swap_gate_hold $isolation_hold_margin]
read_extracted $routed_spef
puts "isolation: $slowed gates swapped to RVT"
report_stage_timing 8_3_isolation_setup.hold

# The nets that the ECO routed again came back longer in places. In run 19
# the input buffer net of mem_req0_ready grew from 18.2 to 25.1 fF, and the
# paths from that port into request channel 0's output entry lost 32 ps of
# setup at SS (+21.0 to -11.5 ps). Cells on paths within 5 ps of failing
# setup take their SLVT twin, as in 5_5_repair: the twin's layout differs
# only in its implant, so no wire changes and the extraction stays valid.
# Cells on clock nets are left alone.
set isolation_setup_margin 5
set swapped [swap_setup_vt $isolation_setup_margin 4 $routed_spef]
puts "isolation: $swapped cells swapped to SLVT"
report_stage_timing 8_3_isolation_setup
report_electrical $report_dir/8_3_isolation_setup.electrical.rpt

save_stage 8_3_isolation_setup
report_stage 8_3_isolation_setup
