# ==========================================================================
# 3_3_place_gp.tcl
# Timing-driven global placement
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage 3_2_scan_chains
read_flow_constraints

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

save_stage 3_3_place_gp
report_stage 3_3_place_gp
