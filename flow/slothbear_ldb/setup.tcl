# ==========================================================================
# setup.tcl
# Block settings of slothbear_ldb by flow stage
# ==========================================================================

# Design
set design          slothbear_ldb
set rtl_list        rtl/files.f
set build_dir       [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set report_dir      $build_dir/reports
set func_sdc        constraints/func.sdc
set shift_sdc       constraints/shift.sdc

# Placement, repair and routing give other results on other thread counts,
# so every stage runs on a fixed count
set threads         4
set route_threads   12

# Platform
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_name      fakeregfile_64x64
set macro_lef       $platform_dir/lef/$macro_name.lef
set macro_lib       $lib_dir/$macro_name.lib

# Threshold flavours, the first one gives flops and clock buffers
set vt_flavours     {L SL R}
set vt_names        {L LVT SL SLVT R RVT}

# Library files of one flavour at one corner (SS, TT or FF)
proc vt_libs {vt corner} {
    global lib_dir vt_names
    set name [dict get $vt_names $vt]
    return [list \
        $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
}

proc vt_lef {vt} {
    global platform_dir
    return $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ==========================================================================
# Synthesis
# ==========================================================================

# LVT only at the slow corner; repair may swap to SLVT or RVT later
set synth_vt        L
set synth_period    1250
set abc_script      $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver      BUFx2_ASAP7_75t_L
set abc_load        3.898
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set min_buffer      {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has Q but no scan twin, so every flop must come out as DFFHQN
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set synth_dont_use  [concat $dont_use_cells {SDF* ICG* DLL* DHL* DFFL* DFFAS*}]

# ==========================================================================
# Scan
# ==========================================================================

set scan_chains     16
set scan_twin       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_latch    DLLx1_ASAP7_75t_L
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out

# ==========================================================================
# Floorplan
# ==========================================================================

set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054
set target_util     0.53
set max_aspect      1.3
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25
set pin_layers_ns   {M5 M7}
set pin_layers_ew   {M4 M6}

# ==========================================================================
# Placement and repair
# ==========================================================================

set place_density   0.62
set setup_margin    0
set hold_margin     0
set max_buffer_pct  20

# Electrical repair after placement keeps a margin, because routed wires
# load a net more than the placement's estimate (a scan enable leaf at
# 273 ps after placement reached 325 ps routed in run 11, limit 320 ps)
set place_slew_margin 25
set place_cap_margin  20

# Hold repair may use the delay cells, which the platform's *xp* pattern
# bars. An HB4xp67 gives about 29 ps at the fast corner where a BUFx2 gives
# 11, so a return input takes a third as many cells (run 03 put 5,063 hold
# buffers in, most on the return inputs at the east edge).
set hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set min_route_layer M2
set max_route_layer M7
set min_clock_layer M4
