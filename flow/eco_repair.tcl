source flow/settings.tcl
set input_db $results_dir/1_patch.odb
set analysis_corners {ss ff}
source flow/read_design.tcl
source flow/eco_placement.tcl
source flow/extraction.tcl
set clock_tree_built 1

# A grade's settings name its ECO, release 1.1's is eco1.
if {![info exists eco_name]} {
    set eco_name eco1
}
set repair_report $reports_dir/${eco_name}_repair.rpt

proc slack_line {label} {
    global analysis_corners
    set fields [list $label]
    foreach corner $analysis_corners {
        lappend fields [format "%s setup %.1f hold %.1f" $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    return [join $fields "  "]
}

# BASE CELLS
# The repair may size the patch's cells and add buffers. Every other cell
# keeps its master and its place, so it is not touched at all.
set patch_cells [dict create]
set input [open $reports_dir/${eco_name}_patch.rpt]
foreach line [split [read $input] \n] {
    if {[lindex $line 0] eq "cell"} {
        dict set patch_cells [lindex $line 1] 1
    }
}
close $input
set masters_before [dict create]
set kept_dont_touch {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} {
        lappend kept_dont_touch $inst
    } elseif {![dict exists $patch_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# BEFORE
extract_routed $reports_dir/${eco_name}_before.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
set report [open $repair_report w]
puts $report [slack_line "before, scan_en free:"]
close $report

# REPAIR
# The margins are the layout's. As in the stage after routing, hold is padded
# only where it misses.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set report [open $repair_report a]
puts $report "repair: [llength $changed] cells added or resized"
foreach inst $changed {
    puts $report "changed [$inst getName] [[$inst getMaster] getName]"
}
close $report

# LEGALIZE AND ROUTE
# A resized patch cell is placed again like an added one.
if {[llength $changed] > 0} {
    set wanted [dict create]
    foreach inst $changed {
        set box [$inst getBBox]
        dict set wanted $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        $inst setPlacementStatus NONE
    }
    set fill_removed [place_in_fill $wanted]
    filler_placement -prefix [string toupper $eco_name]_REPAIR_FILLER_ $filler_cells
    global_connect
    check_placement -verbose
    check_supply_pins

    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    route_touched [dict values $touched] $reports_dir/${eco_name}_repair_drc.rpt \
        $reports_dir/${eco_name}_repair_antenna.rpt
    extract_routed $reports_dir/${eco_name}_after.spef
    set report [open $repair_report a]
    puts $report "fill taken out $fill_removed, rerouted [dict size $touched] nets"
    close $report
} else {
    global_route -end_incremental
}
set report [open $repair_report a]
puts $report [slack_line "after, scan_en free: "]
close $report
check_endpoints

# OUTPUTS
# Cells that were dont_touch in the base, such as spare cells, stay so.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $kept_dont_touch {
    $inst setDoNotTouch 1
}
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat $tap_master $filler_cells] $results_dir/final.v
extract_routed $results_dir/final.spef
