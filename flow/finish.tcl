source flow/settings.tcl
set input_db $results_dir/10_eco.odb
set analysis_corners {ss ff}
source flow/read_design.tcl
set clock_tree_built 1
source flow/timing_setup.tcl

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# OUTPUTS
# The database and DEF are written before extraction, which drops the
# router's patches.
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
