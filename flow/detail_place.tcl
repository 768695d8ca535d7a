source flow/settings.tcl
set input_db $detail_place_input
source flow/read_design.tcl
source flow/timing_setup.tcl

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so the block presents
# one known cell at each pin.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supply_pins
check_endpoints

write_db $results_dir/6_detail_place.odb
write_def $results_dir/place.def
write_verilog -remove_cells $tap_master $results_dir/place.v

estimate_parasitics -placement
set stage_name place
source flow/report_stage.tcl
