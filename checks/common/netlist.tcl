# ==========================================================================
# netlist.tcl
# Verilog netlist of a database for simulation
# ==========================================================================

read_db $::env(CHECK_DATABASE)

# Taps, fill and decap have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
