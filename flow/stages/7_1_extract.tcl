# ==========================================================================
# 7_1_extract.tcl
# Extracted parasitics of the final layout
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

file mkdir $build_dir/handoff
set spef $build_dir/handoff/$design.spef
exec env FLOW_EXTRACT_DB=$build_dir/final.odb FLOW_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit flow/stages/extract.tcl >@ stdout 2>@ stderr

# One set of extraction rules, so both corners get the same SPEF
foreach corner {slow fast} {
    file copy -force $spef $build_dir/handoff/${design}_$corner.spef
}
file delete $spef
