set summary_file $reports_dir/place_summary.rpt
set paths_file $reports_dir/place_paths.rpt

# TIMING
tee -file $summary_file -quiet {report_clock_properties}
set summary [open $summary_file a]
puts $summary [format "worst setup slack: %.1f ps" [worst_slack -max]]
puts $summary [format "total negative setup slack: %.1f ps" [total_negative_slack -max]]
close $summary
tee -file $summary_file -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $summary_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $paths_file -quiet {
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1
}

# AREA
tee -file $summary_file -append -quiet {report_design_area}

# CELLS
set counts [dict create macro 0 tap 0 scan_flop 0 buffer 0 inverter 0 clock_gate 0 scan_enable_tree 0 logic 0]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $master_name]} {
        set kind tap
    } elseif {[string match SDFH* $master_name]} {
        set kind scan_flop
    } elseif {[string match scan_enable_* [$inst getName]]} {
        set kind scan_enable_tree
    } elseif {[string match BUF* $master_name]} {
        set kind buffer
    } elseif {[string match INV* $master_name]} {
        set kind inverter
    } elseif {[string match ICG* $master_name]} {
        set kind clock_gate
    } else {
        set kind logic
    }
    dict incr counts $kind
}
set summary [open $summary_file a]
set total 0
dict for {kind count} $counts {
    puts $summary [format "%-18s %7d" $kind $count]
    incr total $count
}
puts $summary [format "%-18s %7d" placed $total]
close $summary
