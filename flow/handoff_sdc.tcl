source flow/settings.tcl
set library_corner [env_or_default HANDOFF_CORNER ss]
set mode [env_or_default HANDOFF_MODE func]
set input_db $results_dir/final.odb
source flow/read_design.tcl

# PARASITICS
# Each session extracts on its own, so that sessions can run side by side.
# The SPEF is only the way into the timer and is dropped once read.
foreach {layer resistance} $supply_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set work_dir [env_or_default HANDOFF_WORK build/handoff_work]
set spef_file $work_dir/parasitics_[pid].spef
file mkdir $work_dir
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# CONSTRAINTS
# The mode's committed SDC is read as sign-off reads it, with the clock tree
# built and the clocks propagated. A written SDC is read as it stands, to
# show that it needs nothing else.
set written_sdc [env_or_default HANDOFF_SDC_IN ""]
if {$written_sdc eq ""} {
    set clock_tree_built 1
    read_sdc $constraints_dir/$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $written_sdc
}

# SELF-CONTAINED SDC
# The timer writes every port delay with its clock and reference pin by name.
# Its comment lines are dropped, since they list the libraries of the corner
# that wrote the file, which would mislead a reader at FF. The units line
# makes a reader whose libraries use other units warn, rather than take every
# number a thousand times too large or small.
set sdc_output [env_or_default HANDOFF_SDC_OUT ""]
if {$sdc_output ne ""} {
    set written $sdc_output.written
    write_sdc -digits 6 $written
    set written_file [open $written r]
    set lines [split [read $written_file] \n]
    close $written_file
    file delete $written
    set output_file [open $sdc_output w]
    puts $output_file "set_units -time ps -capacitance fF"
    foreach line $lines {
        if {$line ne "" && ![string match #* $line]} {
            puts $output_file $line
        }
    }
    close $output_file
}

# REPORT
# Every endpoint's slack, so that a constraint lost in writing shows even
# where it does not set the worst path.
set report_file [env_or_default HANDOFF_REPORT ""]
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    report_worst_slack -max -digits 3 > $report_file
    report_worst_slack -min -digits 3 >> $report_file
    report_tns -max -digits 3 >> $report_file
    report_tns -min -digits 3 >> $report_file
    report_wns -max -digits 3 >> $report_file
    report_wns -min -digits 3 >> $report_file
    report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3 >> $report_file
    report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -format end -digits 3 >> $report_file
}
