source flow/clock_network.tcl
set summary_file $reports_dir/${stage_name}_summary.rpt
set paths_file $reports_dir/${stage_name}_paths.rpt
set scene_names [expr {[info exists analysis_corners] ? $analysis_corners : {}}]

# TIMING
tee -file $summary_file -quiet {report_clock_properties}
set summary [open $summary_file a]
if {[llength $scene_names] == 0} {
    puts $summary [format "worst setup slack: %.1f ps" [worst_slack -max]]
    puts $summary [format "total negative setup slack: %.1f ps" [total_negative_slack -max]]
}
foreach scene $scene_names {
    puts $summary [format "%s worst setup slack: %.1f ps" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "%s total negative setup slack: %.1f ps" $scene [total_negative_slack -max -scene $scene]]
    puts $summary [format "%s worst hold slack: %.1f ps" $scene [worst_slack -min -scene $scene]]
    puts $summary [format "%s total negative hold slack: %.1f ps" $scene [total_negative_slack -min -scene $scene]]
}
close $summary
tee -file $summary_file -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
if {[llength $scene_names] > 0} {
    tee -file $summary_file -append -quiet {report_checks -path_delay min -group_path_count 10 -format end}
}
tee -file $summary_file -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $paths_file -quiet {
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1
}
if {[llength $scene_names] > 0} {
    tee -file $paths_file -append -quiet {
        report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1
    }
}

# CLOCKS
if {[info exists clock_tree_built] && $clock_tree_built} {
    foreach scene $scene_names {
        tee -file $summary_file -append -quiet [list report_clock_latency -scenes $scene]
    }
    tee -file $summary_file -append -quiet {report_clock_skew}
    set summary [open $summary_file a]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} {
            puts $summary [format "sram clock lead %s: %s" [sta_name $inst] \
                [join [lmap scene $scene_names {format "%s %.1f ps" $scene [sram_lead $inst $scene]}] ", "]]
        }
    }
    close $summary
}

# AREA
tee -file $summary_file -append -quiet {report_design_area}

# CELLS
set counts [dict create macro 0 tap 0 fill 0 scan_flop 0 clock_buffer 0 hold_buffer 0 buffer 0 \
    inverter 0 clock_gate 0 scan_enable_tree 0 logic 0]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $master_name]} {
        set kind tap
    } elseif {[string match FILLER* $master_name]} {
        set kind fill
    } elseif {[string match SDFH* $master_name]} {
        set kind scan_flop
    } elseif {[string match scan_enable_* [$inst getName]]} {
        set kind scan_enable_tree
    } elseif {[regexp {^(clkbuf|clock_register_trunk|sram_clock_buffer)} [$inst getName]]} {
        set kind clock_buffer
    } elseif {[string match hold* [$inst getName]]} {
        set kind hold_buffer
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
    if {$kind ne "fill"} {
        incr total $count
    }
}
puts $summary [format "%-18s %7d" placed $total]
close $summary
