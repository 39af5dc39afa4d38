# ==========================================================================
# boundary_slack.tcl
# Worst setup and hold slack from each return and descriptor input group
# ==========================================================================
#
# One corner a session, on a final database with sign-off's SPEF of that
# corner, functional mode. The SDC is read after the parasitics, with the
# tree built, as sign-off reads it. Prints one line for each input group and
# check, and fails if a group has no timed path.
#
#   CORNER=SS BOUNDARY_DB=build/slothbear_ldb/final.odb \
#   BOUNDARY_SPEF=build/signoff/slothbear_ldb/parasitics/SS.spef \
#   openroad -no_init -no_splash -exit scripts/boundary_slack.tcl

source checks/common/session.tcl

set corner $::env(CORNER)
open_check_session $::env(BOUNDARY_DB) $corner
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set groups {
    mem_ret0_data* mem_ret1_data* mem_ret0_valid mem_ret1_valid
    mem_ret0_tag* mem_ret1_tag* desc_data* desc_valid
}
set check(max) setup
set check(min) hold
foreach group $groups {
    foreach delay {max min} {
        set paths [find_timing_paths -from [get_ports $group] -path_delay $delay -group_path_count 1]
        if {[llength $paths] == 0} {
            error "boundary_slack: no $check($delay) path from $group at $corner"
        }
        foreach path $paths {
            puts [format "boundary %-2s %-15s %-5s %8.1f ps  %s" $corner $group $check($delay) \
                [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]]]
        }
    }
}
