source flow/settings.tcl
set input_db [env_or_default MODE_DB $results_dir/10_eco.odb]
set mode_sdc [env_or_default MODE_SDC $constraints_dir/func.sdc]
set mode_report [env_or_default MODE_REPORT $reports_dir/mode_timing.rpt]
set analysis_corners {ss ff}
source flow/read_design.tcl

# PARASITICS
source flow/extraction.tcl
set spef_file [file rootname $mode_report].spef
extract_routed $spef_file
file delete $spef_file

# CONSTRAINTS
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# SLACK
set report [open $mode_report w]
foreach corner $analysis_corners {
    puts $report [format "%s %s %s setup %.1f hold %.1f" [file tail $input_db] [file rootname [file tail $mode_sdc]] \
        $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $report
