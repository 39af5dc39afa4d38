# ==========================================================================
# 6_1_fill.tcl
# Filler cells in every row
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

open_stage 5_7_hold_eco

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires beside them
filler_placement $filler_cells
check_placement
report_unfilled_rows $report_dir/6_1_fill.rows.rpt

save_stage 6_1_fill
