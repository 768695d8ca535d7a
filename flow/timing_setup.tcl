read_sdc $sdc_file

# SCAN ENABLE
# The layout leaves scan_en free, so that the shift paths and the scan enable
# tree are timed and repaired along with the functional paths.
unset_case_analysis [get_ports scan_en]

# PARASITICS
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
