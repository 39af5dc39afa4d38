# ==========================================================================
# eco.tcl
# Changes on the frozen database of slothbear_ldb
# ==========================================================================

# The design is not frozen, so this file holds no change. Each ECO is added
# here as commands on the final database, and make applies them in order.
