source flow/settings.tcl
set input_db $results_dir/9_detail_route.odb
set analysis_corners {ss ff}
if {$recover_power > 0} {
    lappend analysis_corners tt
}
source flow/read_design.tcl
set clock_tree_built 1
set eco_report $reports_dir/eco.rpt

# PARASITICS
source flow/extraction.tcl

proc slack_line {label} {
    global analysis_corners
    set fields [list $label]
    foreach corner $analysis_corners {
        lappend fields [format "%s setup %.1f hold %.1f" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    return [join $fields "  "]
}

proc power_line {label} {
    set fields [list $label]
    foreach corner {ss tt} {
        with_output_to_variable report {report_power -corner $corner}
        if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
            error "no power total at $corner"
        }
        lappend fields [format "%s leakage %.3f mW total %.3f mW" $corner [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
    return [join $fields "  "]
}

proc limit_count {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all -line {\(VIOLATED\)} $report]
}

extract_routed $reports_dir/eco_before.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# BEFORE
# The functional constraints hold scan_en low. The repair then frees it, as
# every layout stage does, so that the shift paths are timed and repaired too.
set report [open $eco_report w]
puts $report [slack_line "before, scan_en low: "]
unset_case_analysis [get_ports scan_en]
puts $report [slack_line "before, scan_en free:"]
set limits_before [limit_count]
puts $report "before: $limits_before slew, capacitance and fanout violations"
close $report
tee -file $reports_dir/eco_before_paths.rpt -quiet {
    report_checks -path_delay min_max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
}

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# Cells are neither moved nor placed again, and the clock tree stays as built.
# Only new and resized cells are legalized afterwards. Hold repair pads only
# the ends under the flow's margin. Without -hold_missed_only the repair also
# pads ends that already meet it, so the stage would never settle.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again

# POWER RECOVERY
# Where a grade asks for it, cells on paths with slack go back to the slower,
# lower-leakage flavor, down to the setup margin. Sizes and buffers stay, so
# that only the flavor changes. Leakage and power from the timer's default
# activity are reported at SS and TT before and after.
if {$recover_power > 0} {
    set report [open $eco_report a]
    puts $report [power_line "before recovery:"]
    repair_timing -recover_power $recover_power -setup_margin $setup_margin -skip_size_down -skip_buffer_removal \
        -skip_cell_moves -skip_placing_again

    # The recovery can leave a few cells of the fast flavor where it saw no
    # gain. Each goes back to LVT if the worst setup slack stays above the
    # margin, so that a grade which needs none carries no SLVT implant.
    set kept_fast 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master_name] || [string match FILLER* $master_name]} {
            continue
        }
        set fast_master [$inst getMaster]
        set slow_master [$db findMaster [regsub {_SL$} $master_name _L]]
        if {$slow_master eq "NULL"} {
            incr kept_fast
            continue
        }
        $inst swapMaster $slow_master
        if {[worst_slack -max] < $setup_margin} {
            $inst swapMaster $fast_master
            incr kept_fast
        }
    }
    puts $report "after recovery: $kept_fast SLVT cells kept"
    puts $report [power_line "after recovery: "]
    puts $report [slack_line "after recovery, scan_en free:"]
    close $report
}

set added {}
set resized {}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
        lappend added "$name $master"
        continue
    }
    incr kept
    if {[dict get $masters_before $name] ne $master} {
        lappend resized "$name [dict get $masters_before $name] $master"
    }
}
set removed [expr {[dict size $masters_before] - $kept}]

set report [open $eco_report a]
puts $report "repair: [llength $added] cells added, [llength $resized] resized, $removed removed"
foreach line $added {
    puts $report "added $line"
}
foreach line $resized {
    puts $report "resized $line"
}
close $report

if {[llength $added] == 0 && [llength $resized] == 0 && $removed == 0} {
    # NOTHING TO REPAIR
    global_route -end_incremental
    puts "eco: nothing to repair, the routed database is passed on unchanged"
    set report [open $eco_report a]
    puts $report "nothing to repair, the routed database is passed on unchanged"
    close $report
    file copy -force $input_db $results_dir/10_eco.odb
    file mtime $results_dir/10_eco.odb [clock seconds]
    exit
}

# LEGALIZE
set changed [dict create]
foreach line [concat $added $resized] {
    dict set changed [lindex $line 0] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
# Every net on a new or resized cell loses its wires, so that the router
# does not keep a stub that ends at an old pin position.
set touched [dict create]
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
check_supply_pins

route_and_check $reports_dir/eco_drc.rpt $reports_dir/eco_antenna.rpt

# AFTER
extract_routed $reports_dir/eco_after.spef
set report [open $eco_report a]
puts $report "rerouted [dict size $touched] nets"
puts $report [slack_line "after, scan_en free: "]
puts $report "after: [limit_count] slew, capacitance and fanout violations"
set_case_analysis 0 [get_ports scan_en]
puts $report [slack_line "after, scan_en low:  "]
close $report
unset_case_analysis [get_ports scan_en]
check_endpoints
write_db $results_dir/10_eco.odb
