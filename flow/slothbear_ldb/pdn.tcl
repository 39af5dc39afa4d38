# ==========================================================================
# pdn.tcl
# Power grid of slothbear_ldb, M1 to M7
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ==========================================================================
# Core grid
# ==========================================================================

# Rails on M1 and M2, straps on M5 and M6, and M7 straps that carry the
# block's supply pins under the chip's M8 grid
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.800 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ==========================================================================
# Staging macros
# ==========================================================================

# The macro's supply pins run across it on M4; M5 straps over each macro
# join them and meet the core grid's M6
define_pdn_grid -name staging -macro -cells $macro_name -orient {R0 MX MY R180} \
    -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid staging -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.540
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M6}

pdngen
