# ==========================================================================
# 3_4_resizer.tcl
# Port buffers, electrical repair and timing repair
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

open_stage 3_3_place_gp
read_flow_constraints
estimate_parasitics -placement

buffer_ports
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
estimate_parasitics -placement

# Setup at the slow corner first, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct
repair_hold $hold_margin $max_buffer_pct

save_stage 3_4_resizer
report_stage 3_4_resizer
