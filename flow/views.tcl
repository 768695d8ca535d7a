source flow/settings.tcl
set library_corner [env_or_default VIEW_CORNER ss]
set views_dir [env_or_default VIEWS_DIR build/views]
set sdc_file [env_or_default VIEW_SDC $views_dir/constraints/func.sdc]
set input_db $results_dir/final.odb
source flow/read_design.tcl
set view_name ${design_name}_$library_corner

# PARASITICS
foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$view_name.spef
read_spef $views_dir/$view_name.spef

# CONSTRAINTS
# scan_en stays free, as in the layout, so that the model keeps the scan
# enable and shift arcs for the top's own scan mode.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# VIEWS
write_timing_model -library_name $view_name -cell_name $design_name $views_dir/$view_name.lib
if {$library_corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
}
