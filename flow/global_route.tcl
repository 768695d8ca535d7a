source flow/settings.tcl
set input_db $results_dir/7_cts.odb
set analysis_corners {ss ff}
source flow/read_design.tcl
set clock_tree_built 1
source flow/timing_setup.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
tee -file $reports_dir/global_route_before_repair.rpt -quiet {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $reports_dir/global_route_before_repair.rpt -append -quiet {report_checks -path_delay min -group_path_count 5 -format end}

# INCREMENTAL REPAIR
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
puts "repair on global routes: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
check_placement -verbose

global_connect
check_supply_pins
check_endpoints
write_db $results_dir/8_global_route.odb

estimate_parasitics -global_routing
set stage_name global_route
source flow/report_stage.tcl
