# ==========================================================================
# 6_2_final.tcl
# Final database, netlist, DEF, GDS and picture
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl

open_stage 6_1_fill

save_stage 6_final
file copy -force $build_dir/6_final.odb $build_dir/final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
report_stage 6_final

# GDS with the cells as instances. The fakeregfile macro has no layout and
# stays an empty cell.
set lyt $build_dir/objects/klayout.lyt
write_klayout_tech $lyt
set ::env(GDS_ALLOW_EMPTY) {fakeregfile.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
    -rd tech_file=$lyt -rd out_file=$build_dir/6_final.stream.gds \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) flow/gds_pins.py $build_dir/6_final.stream.gds $build_dir/final.gds $design >@ stdout
exec $::env(PYTHON_EXE) flow/layout_final_image.py $build_dir/6_final.def $build_dir/final.png >@ stdout
