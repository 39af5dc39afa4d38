rtl/ldb_pkg.sv
rtl/ldb_clkgate.sv
rtl/ldb_sram_64x64.sv
rtl/ldb_stage.sv
rtl/ldb_presence.sv
rtl/ldb_ret.sv
rtl/ldb_readout.sv
rtl/ldb_sag.sv
rtl/ldb_req.sv
rtl/ldb_desc.sv
rtl/ldb_regs.sv
rtl/ldb_axil.sv
rtl/ldb_clkdiv.sv
rtl/slothbear_ldb.sv
