source flow/settings.tcl
set input_db $results_dir/3_scan_swap.odb
source flow/read_design.tcl
source flow/timing_setup.tcl

global_placement -timing_driven -density $place_density

write_db $results_dir/4_global_place.odb
