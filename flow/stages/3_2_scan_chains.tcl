# ==========================================================================
# 3_2_scan_chains.tcl
# Scan chains stitched by placement
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl

open_stage 3_1_place_io

stitch_scan_chains $build_dir/scan_chains.txt

save_stage 3_2_scan_chains
