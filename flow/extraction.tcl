# The routed wires are extracted as at sign-off: the platform's wire and via
# values, the extraction rules' values for M8 and M9, and one SPEF read into
# each corner.
proc extract_routed {spef_file} {
    global platform_dir supply_layer_resistance analysis_corners
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $supply_layer_resistance {
        set_layer_rc -layer $layer -resistance $resistance
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $analysis_corners {
        read_spef -corner $corner $spef_file
    }
}
