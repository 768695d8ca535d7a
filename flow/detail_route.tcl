source flow/settings.tcl
set input_db $results_dir/8_global_route.odb
set analysis_corners {ss ff}
source flow/read_design.tcl
set clock_tree_built 1
source flow/timing_setup.tcl

# DETAILED ROUTE
set drc_file $reports_dir/route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1
set drc_report [open $drc_file]
set markers [regexp -all -line {^\s*violation type} [read $drc_report]]
close $drc_report
if {$markers > 0} {
    error "$markers routing violations left, see $drc_file"
}

# ANTENNAS
set antenna_count [check_antennas -report_file $reports_dir/antenna.rpt]
if {$antenna_count > 0} {
    error "$antenna_count antenna violations"
}

write_db $results_dir/9_detail_route.odb
