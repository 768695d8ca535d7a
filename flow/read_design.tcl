# SESSION
set_thread_count $thread_count
file mkdir $results_dir $reports_dir

# LIBRARIES
# Stages up to placement time the slow corner alone. From the clock tree on
# they set analysis_corners, and hold is then repaired at the fast corner.
# A session that writes a timing view reads its one corner as library_corner.
source $platform_dir/liberty_suppressions.tcl
if {[info exists analysis_corners]} {
    define_corners {*}$analysis_corners
    foreach corner $analysis_corners {
        foreach liberty_file [dict get $corner_liberty $corner] {
            read_liberty -corner $corner $liberty_file
        }
    }
} else {
    set library_corner [expr {[info exists library_corner] ? $library_corner : "ss"}]
    foreach liberty_file [dict get $corner_liberty $library_corner] {
        read_liberty $liberty_file
    }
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
