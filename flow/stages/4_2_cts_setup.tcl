# ==========================================================================
# 4_2_cts_setup.tcl
# Setup repair on the built tree, slow corner alone
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/$::env(FLOW_BLOCK)/clock.tcl

# One corner a session, as sign-off times them. With both loaded, axil_clk
# takes a latency that mixes the corners, which showed 95 ps of setup and
# 57 ps of hold misses on the crossings that one corner alone does not show.
open_stage 4_1_cts slow
read_tree_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_stage_timing 4_2_cts_setup.before

repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct
estimate_parasitics -placement

save_stage 4_2_cts_setup
report_stage_timing 4_2_cts_setup
