# ==========================================================================
# clock.tcl
# Clock tree of slothbear_ldb
# ==========================================================================

# Targets at every flop and macro clock pin
set insertion_limit     350
set divider_limit       420
set skew_limit          80

# Every domain's mean arrival at the slow corner is set 30 ps under the
# insertion limit, which leaves room for the spread inside the domains.
# The 5% late derate of the SDC puts the own check's arrivals about 15 ps
# after these nominal ones.
set clock_target        320
set register_target     310
set root_gates          {u_gate_ro0.u_icg u_gate_ro1.u_icg u_gate_gen.u_icg u_gate_ret.u_icg}

# The generators' gates sit below the root gate of the generators
set generator_gates     {g_stream*.u_sag.u_gate.u_icg}
set generator_root      clk_gen

# Clock gates are swapped for the strong SLVT gate before the tree is
# built. The RTL's ICGx2 (LVT) took 58 ps into a root gate's 10 fF at the
# slow corner, where an ICGx5 (SLVT) takes about 30, and the deepest branch
# passes a root and a leaf gate.
set clock_gate_cell     ICGx5_ASAP7_75t_SL

# Tree cells and wiring. The platform estimates clock wires at 51 ohm/um,
# far above M5's 19, so the tree is estimated on M5.
set clock_buffer        BUFx12_ASAP7_75t_SL
set clock_wire_layer    M5
set clock_ndr           root_only

# Macro clock pins hang on the register tree and lead the flops around them.
# They are taken off before the tree is built, because the tree builder
# would otherwise give them a tree of their own.
set macro_clock_pins    {rclk wclk}
set macro_clock_lead    30
set macro_branch_delay  100

# The divider's flops sit 90 ps behind its gate's clock pin at the slow
# corner (28 ps through the gate, 62 ps of its own tree)
set divider_gate        u_clkdiv.u_gate.u_icg
set divider_delay       90
