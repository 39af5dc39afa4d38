# ==========================================================================
# eco.tcl
# Hand edits on the routed database of slothbear_ldb
# ==========================================================================

# Sourced in the ECO round after the repair commands and before
# legalization, so that these cells are placed and routed with the rest.
# No edit is needed at present.
