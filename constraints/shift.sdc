# ==========================================================================
# shift.sdc
# Scan shift mode constraints of slothbear_ldb
# ==========================================================================

# ==========================================================================
# Clock
# ==========================================================================

# Every flop shifts on scan_clk, so axil_clk has no definition here
create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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
set scan_outside [at_mean_arrival scan_clk]

# Scan enable is an input like the others and is held by no case analysis,
# so that its change between shift and capture is timed at this clock
set_input_delay  {*}$scan_outside -max 5000 [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -min    0 [all_inputs -no_clocks]
set_output_delay {*}$scan_outside -max 5000 [all_outputs]
set_output_delay {*}$scan_outside -min    0 [all_outputs]
