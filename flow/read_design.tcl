# SESSION
set_thread_count $thread_count
file mkdir $results_dir $reports_dir

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach liberty_file $liberty_files {
    read_liberty $liberty_file
}

# DESIGN
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist_file
    link_design $design_name
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/checks.tcl
