# ==========================================================================
# report_timing.tcl
# Slack of one stage in one mode, as sign-off reads it
# ==========================================================================

source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/openroad.tcl

set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
open_stage $stage
read_sdc [set ${mode}_sdc]
estimate_parasitics -placement

set file $report_dir/$stage.$mode.timing.rpt
set out [open $file w]
puts $out "stage            $stage"
puts $out "mode             $mode"
puts $out [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns_ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
puts [exec cat $file]

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded >> $file
report_checks -path_delay min -scenes fast -group_path_count 5 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
