# ==========================================================================
# 7_1_extract.tcl
# Extracted parasitics of the final layout
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage final
file mkdir $build_dir/handoff

# ASAP7 has one set of extraction rules, so both corners get the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/handoff/$design.spef
foreach corner {slow fast} {
    file copy -force $build_dir/handoff/$design.spef $build_dir/handoff/${design}_$corner.spef
}
file delete $build_dir/handoff/$design.spef
