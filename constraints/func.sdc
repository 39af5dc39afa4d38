# ==========================================================================
# func.sdc
# Functional mode constraints of slothbear_ldb
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk -period 1250 [get_ports core_clk]

# axil_clk is defined on the output pin of the AXI4-Lite divider's clock gate.
# The gate is the one clock-gate cell under the divider, found by cell type.
set divider_gate [get_cells -filter "ref_name =~ ICG*" *u_clkdiv*]
if {[llength $divider_gate] != 1} {
    error "func.sdc: expected one clock gate under u_clkdiv, found [llength $divider_gate]"
}
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins -of_objects $divider_gate -filter "direction == output"]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================

# Scan shift is off in functional operation. The flow lifts this so that
# shift paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Drivers, loads and derates
# ==========================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load  5 [all_outputs]
set_load 10 [get_ports core_freeze]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The staging macro has a typical view only, so it takes 10% on both sides
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ==========================================================================
# Port budgets against the mean clock arrival
# ==========================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Issue, descriptor and scan inputs
set core_inputs [get_ports -filter "direction == input" {core_rst_n core_iter core_loop_* core_cons* desc_* scan_*}]
set_input_delay {*}$core_outside -max 440 $core_inputs
set_input_delay {*}$core_outside -min   0 $core_inputs

# Memory returns and request ready
set mem_inputs [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$core_outside -max 625 $mem_inputs
set_input_delay {*}$core_outside -min   0 $mem_inputs

# AXI4-Lite inputs
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$axil_outside -max 1250 $axil_inputs
set_input_delay {*}$axil_outside -min    0 $axil_inputs

# Freeze
set_output_delay {*}$core_outside -max 690 [get_ports core_freeze]
set_output_delay {*}$core_outside -min   0 [get_ports core_freeze]

# Result buses
set result_outputs [get_ports {res0_* res1_*}]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min   0 $result_outputs

# Memory requests and return ready
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$core_outside -max 560 $mem_outputs
set_output_delay {*}$core_outside -min   0 $mem_outputs

# AXI4-Lite outputs
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$axil_outside -max 1250 $axil_outputs
set_output_delay {*}$axil_outside -min    0 $axil_outputs

# Descriptor ready, clock phase and scan outputs
set other_outputs [get_ports -filter "direction == output" {desc_* axil_clk_phase scan_*}]
set_output_delay {*}$core_outside -max 500 $other_outputs
set_output_delay {*}$core_outside -min   0 $other_outputs
