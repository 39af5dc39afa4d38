# ==========================================================================
# 7_4_views.tcl
# LEF abstract, netlist and GDS for integration
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage final
set handoff $build_dir/handoff
file mkdir $handoff

write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
file copy -force $build_dir/6_final.v $handoff/$design.v
file copy -force $build_dir/final.gds $handoff/$design.gds
