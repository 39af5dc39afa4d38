# ==========================================================================
# 1_count.tcl
# Hierarchical synthesis for cell counts by module
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/yosys.tcl
file mkdir $build_dir/objects $report_dir

read_design

# Same recipe as the flat run, with every module kept
synth -top $design -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
map_cells $build_dir/objects/abc_count.constr
opt_clean -purge

tee -o $report_dir/synth_modules.txt stat {*}[liberty_args] -liberty $macro_lib -top $design
