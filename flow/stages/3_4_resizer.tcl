# ==========================================================================
# 3_4_resizer.tcl
# Port buffers, electrical repair and timing repair
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/fanout_tree.tcl

open_stage 3_3_place_gp
read_flow_constraints

# Scan enable tree
# The placer's repair strings scan enable through a chain of buffers with
# up to 145 loads on one net, whose routed slew reads 2.6 times the
# placement's estimate (268 ps placed, 688 ps routed in run 11). Each leaf
# buffer here drives at most 20 pins, placed at their centre.
set leaf_buffer    BUFx4f_ASAP7_75t_L
set leaf_loads     20
set branch_buffer  BUFx12f_ASAP7_75t_L
set branch_loads   8
set enable_net [[[ord::get_db_block] findBTerm $scan_enable] getNet]
build_fanout_tree $enable_net $leaf_buffer $leaf_loads $branch_buffer $branch_loads scan_enable
estimate_parasitics -placement

buffer_ports
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
estimate_parasitics -placement

# Setup at the slow corner first, then hold at the fast corner
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_pct
repair_hold $hold_margin $max_buffer_pct

save_stage 3_4_resizer
report_stage 3_4_resizer
