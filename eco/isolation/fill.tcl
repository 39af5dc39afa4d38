# ==========================================================================
# fill.tcl
# Filler cells in every row of the ECO layout
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

open_stage 8_4_isolation_slew

filler_placement $filler_cells
check_placement
report_unfilled_rows $report_dir/6_1_fill.rows.rpt

save_stage 6_1_fill
