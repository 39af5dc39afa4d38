# ==========================================================================
# 2_3_pdn.tcl
# Power grid
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage 2_2_floorplan
source flow/$::env(FLOW_BLOCK)/pdn.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_3_pdn
report_stage 2_3_pdn
