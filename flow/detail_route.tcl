source flow/settings.tcl
set input_db $results_dir/8_global_route.odb
set analysis_corners {ss ff}
source flow/read_design.tcl
set clock_tree_built 1
source flow/timing_setup.tcl

# DETAILED ROUTE
route_and_check $reports_dir/route_drc.rpt $reports_dir/antenna.rpt

write_db $results_dir/9_detail_route.odb
