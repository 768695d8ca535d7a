# PARASITICS
# Clock wires are estimated as M5, the lowest layer of the tree, rather than
# at the platform's value, which is fitted to lower layers.
source $platform_dir/setRC.tcl
foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# CONSTRAINTS
# Once the tree stands, the SDC helper takes the port budgets from the mean
# clock arrival at the registers, so the wires are estimated before it runs.
set tree_built [expr {[info exists clock_tree_built] && $clock_tree_built}]
if {$tree_built} {
    estimate_parasitics -placement
}
read_sdc $sdc_file
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# The layout leaves scan_en free, so that the shift paths and the scan enable
# tree are timed and repaired along with the functional paths.
unset_case_analysis [get_ports scan_en]
