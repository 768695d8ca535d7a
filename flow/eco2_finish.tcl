source flow/settings.tcl
set input_db $eco_import_db
set analysis_corners {ss ff}
source flow/read_design.tcl
set clock_tree_built 1
source flow/timing_setup.tcl

# The ECO keeps every cell of the base, fill included, so the layout is only
# checked and written.
check_placement -verbose
check_supply_pins
check_antennas -report_file $reports_dir/eco_antennas.rpt

# OUTPUTS
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
foreach corner $analysis_corners {
    read_spef -corner $corner $results_dir/final.spef
}
set stage_name final
source flow/report_stage.tcl
