# ==========================================================================
# slothbear_ldb.common.toml
# Sign-off settings shared by the release and its ECO
# ==========================================================================

patience = 4

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Staging macros
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis"

[power]
mode     = "func"
workload = "test=workload"

# Root clock gate probes
# The same runs with a probe on every clock-gate cell. It is a bench of its
# own, because the design's bench also runs on gate netlists and must not
# reach inside the design.
[[extra_bench]]
top       = "slothbear_ldb_tb"
files     = ["model/ldb_ref_model.sv", "tb/ldb_tb_pkg.sv", "tb/slothbear_ldb_tb.sv", "tb/ldb_tb_gate_probe.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +watch_root_gates",
            "+test=late_returns +watch_root_gates",
            "+test=bypass +watch_root_gates",
            "+test=formats +watch_root_gates",
            "+test=window_rule +watch_root_gates",
            "+test=loop_boundaries +watch_root_gates",
            "+test=errors +watch_root_gates",
            "+test=registers +watch_root_gates",
            "+test=resets +watch_root_gates",
            "+test=idle +watch_root_gates",
            "+test=random_loops +watch_root_gates"]

# Scan lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one gated clock branch to another"

# Outputs and inputs fixed by the interface
[[allow]]
what   = "constant_output"
names  = ["mem_req0_addr[0]", "mem_req0_addr[1]", "mem_req0_addr[2]", "mem_req0_addr[3]", "mem_req0_addr[4]", "mem_req0_addr[5]",
          "mem_req1_addr[0]", "mem_req1_addr[1]", "mem_req1_addr[2]", "mem_req1_addr[3]", "mem_req1_addr[4]", "mem_req1_addr[5]"]
reason = "a request carries a line address, whose bits 5:0 are zero (interface specification, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are at word addresses and address bits 1:0 are ignored (interface specification, section 7)"
