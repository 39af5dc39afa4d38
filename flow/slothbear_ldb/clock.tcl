# ==========================================================================
# clock.tcl
# Clock tree of slothbear_ldb
# ==========================================================================

# Targets at every flop and macro clock pin
set insertion_limit     350
set divider_limit       420
set skew_limit          80

# Mean arrival of every domain at the slow corner, as the tree estimate
# gives it. On the extracted layout of run 05 the latest flops came out
# 32 ps after this estimate and the mean 27 ps after it (381 and 352 ps
# against 349 and 325 ps), and the latest flops sit about 30 ps above
# their domain's mean, so the target is 75 ps under the insertion limit.
set clock_target        275
set register_target     265
set root_gates          {u_gate_ro0.u_icg u_gate_ro1.u_icg u_gate_gen.u_icg u_gate_ret.u_icg}

# A tree net takes at most this many moved clock pins. In run 12, 38 leaf
# buffers of the generators' tree moved onto one net for 30 ps each, which
# gave it 39 loads and 68 fF, and its flops came out 364 ps late.
set hang_net_moves      8

# Leaf gates below each root gate, by the root gate's clock net. The tree
# builder balanced read-out 1's stages 26 ps apart (run 05), so these gates
# are hung on their root's tree like the register-tree gates.
set leaf_gates {
    clk_gen {g_stream*.u_sag.u_gate.u_icg}
    clk_ro0 {u_readout0.u_gate_*}
    clk_ro1 {u_readout1.u_gate_*}
    clk_ret {u_ret.g_port*.u_gate_bypass.u_icg}
}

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
# would otherwise give them a tree of their own. The planned lead is about
# 30 ps. On the extracted layout of run 05 the flops near the banks came
# out 27 to 30 ps after the tree estimate and the macros 10 to 20 ps after
# it, so the estimate aims at 15 ps.
set macro_clock_pins    {rclk wclk}
set macro_clock_lead    15
set macro_branch_delay  100

# The divider's flops sit 90 ps behind its gate's clock pin at the slow
# corner (28 ps through the gate, 62 ps of its own tree)
set divider_gate        u_clkdiv.u_gate.u_icg
set divider_delay       90
