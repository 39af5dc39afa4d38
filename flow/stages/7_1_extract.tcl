# ==========================================================================
# 7_1_extract.tcl
# Parasitics and sequential libraries for the hand-off sessions
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl

file mkdir $build_dir/handoff $build_dir/objects
set spef $build_dir/handoff/$design.spef
exec env FLOW_EXTRACT_DB=$build_dir/final.odb FLOW_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit flow/stages/extract.tcl >@ stdout 2>@ stderr

# One set of extraction rules, so every corner gets the same SPEF
foreach corner {slow typical fast} {
    file copy -force $spef $build_dir/handoff/${design}_$corner.spef
}
file delete $spef

# Sequential libraries without the enable condition on the clock gates'
# GCLK arc, as sign-off reads them. With it, a gate whose test enable is
# held at 1 passes no edge in OpenSTA.
foreach corner {SS TT FF} {
    foreach vt $vt_flavours {
        set lib [lsearch -inline [vt_libs $vt $corner] *_SEQ_*]
        set in [open $lib]
        set text [read $in]
        close $in
        set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
            $text {\1} text]
        if {$count == 0} {
            error "no clock gate condition in $lib"
        }
        set out [open $build_dir/objects/[file tail $lib] w]
        puts -nonewline $out $text
        close $out
    }
}
