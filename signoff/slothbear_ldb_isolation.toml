# ==========================================================================
# slothbear_ldb_isolation.toml
# Sign-off configuration of the return isolation ECO
# ==========================================================================

include = ["signoff/slothbear_ldb.limits.toml", "signoff/slothbear_ldb.sources.toml",
           "signoff/slothbear_ldb.common.toml"]
name    = "slothbear_ldb-isolation"
design  = "eco/isolation/design.json"

[files]
synth = "build/slothbear_ldb_isolation/1_synth.v"
odb   = "build/slothbear_ldb_isolation/final.odb"
gds   = "build/slothbear_ldb_isolation/final.gds"

# Release 1.0's routed layout before fill
[frozen]
start  = "build/slothbear_ldb/5_7_hold_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the signed-off layout of release 1.0: new cells are placed around the released ones, which stay where they are"

# Return isolation probe
# The probe requires the data macros' write data to be zero in every cycle
# in which the return channel's valid is low. The design's own bench cannot
# see this, because the block ignores idle return data.
[[extra_bench]]
top       = "slothbear_ldb_tb"
files     = ["model/ldb_ref_model.sv", "tb/ldb_tb_pkg.sv", "tb/slothbear_ldb_tb.sv",
             "eco/isolation/tb/ldb_tb_isolation_probe.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +watch_isolation",
             "+test=late_returns +watch_isolation",
             "+test=resets +watch_isolation",
             "+test=idle +watch_isolation"]

# Size of the ECO
# 1,024 gates and two enable trees of 37 buffers each make 1,098 cells.
# Sign-off's port_buffers asks for a buffer between each input port and
# logic, so the 320 bits whose gate stands at the pin get an input buffer
# there, and channel 1's trunk takes two repeaters: 1,420 cells, with room
# for about fifty hold or repair cells on the touched paths. The gates' pins
# change about 2,450 nets, and the nets of every cell within 1 um of an
# added cell are routed again with them, less the critical and long ones
# (4,784 nets in run 19's fifth layout, whose route found them before its
# sign-off). Run 18's wider rule, which also
# took the other nets of every cell on a changed net and their neighbours,
# reached 8,252 nets.
[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Setup on the rerouted paths is repaired by threshold swap alone (stage
# 8_3_isolation_setup), which changes a cell's master but not its place or
# wires: 105 cells in run 19's third layout
[[goal]]
figure = "cells_resized"
max    = 200

[[goal]]
figure = "nets_rerouted"
max    = 6000
