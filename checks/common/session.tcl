# ==========================================================================
# session.tcl
# One-corner timing session on a check's database
# ==========================================================================

source flow/slothbear_ldb/setup.tcl

set check_out          [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}]
set signoff_dir        [expr {[info exists ::env(CHECK_SIGNOFF)] ? $::env(CHECK_SIGNOFF) : "build/signoff/$design"}]
set signoff_parasitics $signoff_dir/parasitics

# Every threshold flavour and the macro at one corner (SS, TT or FF); the
# macro has a typical view only, so it is read at every corner
proc read_corner_libraries {corner} {
    global vt_flavours macro_lib
    suppress_message STA 1212
    suppress_message STA 1111
    foreach vt $vt_flavours {
        foreach lib [vt_libs $vt $corner] {
            read_liberty $lib
        }
    }
    read_liberty $macro_lib
}

proc database_is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Sign-off's SPEF where it belongs to this database, else an extraction of
# the routed wires, else an estimate from placement. Returns the source.
proc read_check_parasitics {database corner} {
    global signoff_parasitics platform_dir check_out
    set spef $signoff_parasitics/$corner.spef
    if {[file tail $database] eq "final.odb" && [file exists $spef]
            && [file mtime $spef] >= [file mtime $database]} {
        read_spef $spef
        puts "parasitics: $spef"
        return "extracted by sign-off"
    }
    source $platform_dir/setRC.tcl
    if {[database_is_routed]} {
        set rules $platform_dir/rcx_patterns.rules
        set spef $check_out/parasitics/[file rootname [file tail $database]].$corner.[pid].spef
        file mkdir [file dirname $spef]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $spef
        read_spef $spef
        file delete $spef
        puts "parasitics: extracted here from the routed wires with $rules"
        return "extracted here"
    }
    # Clock wires as M5, where the tree is routed; the platform's clock
    # estimate is far above M5's resistance
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement (clock wires as M5); no routed wires or sign-off SPEF"
    return "estimated from placement"
}

proc open_check_session {database corner} {
    set_thread_count 4
    read_corner_libraries $corner
    read_db $database
}
