# ==========================================================================
# 3_1_place_io.tcl
# Placement without pins, then pins by that placement
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage 2_3_pdn

global_placement -skip_io -density $place_density
source flow/$::env(FLOW_BLOCK)/pins.tcl

save_stage 3_1_place_io
