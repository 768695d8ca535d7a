source flow/settings.tcl
set input_db [env_or_default PROFILE_DB $results_dir/final.odb]
set profile_sdc [env_or_default PROFILE_SDC constraints/grade900/func.sdc]
set profile_file [env_or_default PROFILE_FILE $reports_dir/profile.tsv]
set profile_window [env_or_default PROFILE_WINDOW 200]
set analysis_corners {ss}
source flow/read_design.tcl
source flow/clock_network.tcl

# PARASITICS
# A routed database is extracted as at sign-off. One without wires is timed
# on placement estimates.
source flow/extraction.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_file [file rootname $profile_file].spef
    extract_routed $spef_file
    file delete $spef_file
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# CONSTRAINTS
# A database from before the clock tree is timed with ideal clocks.
set profile_clocks [env_or_default PROFILE_CLOCKS propagated]
set clock_tree_built [expr {$profile_clocks eq "propagated"}]
read_sdc $profile_sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ENDPOINTS
# One line for each endpoint within the window: slack, start and end pins,
# and the cells of the worst path into it.
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        incr logic_cells
    }
}
set out [open $profile_file w]
puts $out "# logic cells $logic_cells"
puts $out "slack_ps\tstartpoint\tendpoint\tcells"
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $profile_window -sort_by_slack]
# The SRAM gates' enables are timed at the gates' clock pins, ahead of the
# registers by the lead, and are listed whatever their slack.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_gates*] {
    set gate_paths [find_timing_paths -path_delay max -to [get_pins -of_objects $gate -filter "direction == input"] \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $gate_paths] == 0} {
        error "profile: no timed path into [get_full_name $gate]"
    }
    set endpoint [get_full_name [get_property [lindex $gate_paths 0] endpoint]]
    if {[lsearch -exact [lmap path $paths {get_full_name [get_property $path endpoint]}] $endpoint] < 0} {
        lappend paths [lindex $gate_paths 0]
    }
}
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} {
            lappend cells $cell
        }
    }
    puts $out [format "%.1f\t%s\t%s\t%s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [join $cells " "]]
}
close $out
puts [format "profile: %d endpoints within %s ps, worst %.1f ps, %d cells in the design" \
    [llength $paths] $profile_window [worst_slack -max] [llength [$block getInsts]]]
