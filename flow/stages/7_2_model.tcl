# ==========================================================================
# 7_2_model.tcl
# Liberty timing model of the block at one corner
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

# One corner in the session: with both loaded, the fast view takes the slow
# clock-to-output and hides hold at the top
set corner $::env(FLOW_CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set_thread_count $threads
read_db $build_dir/final.odb
foreach vt $vt_flavours {
    foreach lib [vt_libs $vt $suffix] {
        read_liberty $lib
    }
}
read_liberty $macro_lib

# The model is written without the SDC's input drivers, which would count
# the clock port's driving cell into every arc
set ::clock_tree_built 1
set text [exec cat $func_sdc]
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $build_dir/handoff/model_func.sdc
set out [open $model_sdc w]
puts $out $text
close $out
read_sdc $model_sdc
read_spef $build_dir/handoff/${design}_$corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $build_dir/handoff/${design}_$corner.lib
file delete $model_sdc
