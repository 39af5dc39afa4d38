# ==========================================================================
# 2_2_floorplan.tcl
# Outline, macros, pins and taps
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage 2_1_scan
source flow/$::env(FLOW_BLOCK)/floorplan.tcl

save_stage 2_2_floorplan
report_stage 2_2_floorplan
