# ==========================================================================
# clock.tcl
# Clock tree settings of slothbear_ldb
# ==========================================================================

# Targets at every flop and macro clock pin
set insertion_limit     350
set divider_limit       420
set skew_limit          80

# Tree cells and wiring; the platform's clock wire estimate (51 ohm/um) is
# far above M5's, so the tree is estimated on M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_wire_layer    M5

# Macro clock pins hang on the register tree and lead the flops around them
set macro_clock_lead    30
