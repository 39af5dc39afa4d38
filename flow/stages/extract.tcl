# ==========================================================================
# extract.tcl
# Parasitics of a routed database
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

read_db $::env(FLOW_EXTRACT_DB)

# Cut resistance in ohms per via, as the sign-off extraction takes it; the
# technology LEF gives none
set cut_resistance {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6 8.2   V7 8.2
}
foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of extraction rules, so every corner gets this SPEF.
# extract_parasitics drops the router's patches from the database, so this
# session never writes it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
