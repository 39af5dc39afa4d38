# ==========================================================================
# yosys.tcl
# Library and RTL reading shared by synthesis runs
# ==========================================================================

yosys -import

# Cell libraries as black boxes, then the RTL through slang
proc read_design {} {
    global synth_vt macro_lib rtl_list design
    foreach lib [vt_libs $synth_vt SS] {
        read_liberty -lib $lib
    }
    read_liberty -lib $macro_lib
    read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy \
        --top $design -f $rtl_list
    setattr -unset init
    hierarchy -check -top $design
}

# Liberty arguments for mapping and statistics
proc liberty_args {} {
    global synth_vt
    set args {}
    foreach lib [vt_libs $synth_vt SS] {
        lappend args -liberty $lib
    }
    return $args
}

proc dont_use_args {} {
    global synth_dont_use
    set args {}
    foreach cell $synth_dont_use {
        lappend args -dont_use $cell
    }
    return $args
}

# Flops, then logic mapped for delay at the clock period
proc map_cells {constraint_file} {
    global synth_vt synth_period abc_script abc_driver abc_load
    set seq_lib [lindex [vt_libs $synth_vt SS] end]
    dfflibmap -liberty $seq_lib {*}[dont_use_args]
    opt
    setundef -zero
    set constraints [open $constraint_file w]
    puts $constraints "set_driving_cell $abc_driver"
    puts $constraints "set_load $abc_load"
    close $constraints
    abc -script $abc_script {*}[liberty_args] {*}[dont_use_args] \
        -constr $constraint_file -D $synth_period
}
