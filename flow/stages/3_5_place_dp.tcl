# ==========================================================================
# 3_5_place_dp.tcl
# Detailed placement
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage 3_4_resizer
read_flow_constraints

detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

save_stage 3_5_place_dp
report_stage 3_5_place_dp

write_def $build_dir/3_5_place_dp.def
exec $::env(PYTHON_EXE) flow/layout_image.py $build_dir/3_5_place_dp.def $build_dir/placed.png
