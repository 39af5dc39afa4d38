model/ldb_ref_model.sv
tb/ldb_tb_pkg.sv
tb/slothbear_ldb_tb.sv
