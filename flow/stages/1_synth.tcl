# ==========================================================================
# 1_synth.tcl
# Flat synthesis to ASAP7 cells
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/yosys.tcl
file mkdir $build_dir/objects $report_dir

read_design

# Coarse and fine synthesis without ABC and without the adder map
synth -top $design -flatten -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -noabc -run fine: \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops keep their RTL register names
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
opt -purge

map_cells $build_dir/objects/abc.constr

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# Reports
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}[liberty_args] -liberty $macro_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
