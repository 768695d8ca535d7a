source flow/settings.tcl

set side $::env(COMPARE_SIDE)
set corner [env_or_default COMPARE_CORNER ss]
set views_dir [env_or_default VIEWS_DIR build/views]
set compare_dir [env_or_default COMPARE_DIR build/view_timing]
set view_name ${design_name}_$corner
file mkdir $compare_dir

# Times are in ps, the unit of the first library read. The core period is
# the one that the functional SDC of this layout sets.
set sdc_channel [open $constraints_dir/func.sdc r]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp -line {^set core_period ([0-9.]+)$} $sdc_text -> core_period]} {
    error "$constraints_dir/func.sdc sets no core_period"
}
set periods [list clk $core_period cfg_clk 10000]
set setup_uncertainty 40
set hold_uncertainty 8
set reset_ports {rst_n cfg_rst_n}

proc read_corner_libraries {corner} {
    global corner_liberty
    foreach liberty_file [dict get $corner_liberty $corner] {
        read_liberty $liberty_file
    }
}

proc read_flat_design {corner} {
    global results_dir views_dir design_name view_name
    read_corner_libraries $corner
    read_verilog $results_dir/final.v
    link_design $design_name
    read_spef $views_dir/$view_name.spef
}

proc port_names {ports} {
    lsort [lmap port $ports {get_full_name $port}]
}

proc clock_port_names {} {
    set names {}
    foreach clock [all_clocks] {
        lappend names {*}[port_names [get_property $clock sources]]
    }
    return $names
}

# The timer gives INF where no check reaches the port.
proc slack_value {value} {
    if {![string is double -strict $value]} {
        error "compare: cannot read the slack or arrival '$value'"
    }
    if {abs($value) >= 1e20} {
        return none
    }
    return [format %.3f $value]
}

# BOUNDARY CONSTRAINTS
# The same constraints are applied to the flat netlist and to the wrapper of
# the Liberty cell. Every port delay is 0 from the clock edge at the clock
# port, since the wrapper has no register that a reference pin could name.
# The resets are timed as synchronous inputs for setup only, because the
# model has no place for the max delay that ignores clock latency.
proc constrain_boundary {} {
    global periods setup_uncertainty hold_uncertainty reset_ports
    dict for {name period} $periods {
        create_clock -name $name -period $period [get_ports $name]
    }
    set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
    set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
    source constraints/boundary.sdc
    set_propagated_clock [all_clocks]
    set_false_path -from [get_clocks clk] -to [get_clocks cfg_clk]
    set_false_path -from [get_clocks cfg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_ports $reset_ports]
}

# One clock at a time launches the inputs and captures the outputs, so the
# worst slack at a port belongs to that clock alone. The delays of the
# second clock replace those of the first.
proc write_port_slacks {file_name} {
    set clock_ports [clock_port_names]
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend data_inputs $port
        }
    }
    set out [open $file_name w]
    foreach name $clock_ports {
        puts $out "$name clock - none none"
    }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set_input_delay 0 -clock $clock $data_inputs
        set_output_delay 0 -clock $clock [all_outputs]
        foreach {direction ports} [list input $data_inputs output [all_outputs]] {
            foreach port $ports {
                puts $out [format "%s %s %s %s %s" [get_full_name $port] $direction $clock \
                    [slack_value [get_property $port slack_max]] [slack_value [get_property $port slack_min]]]
            }
        }
    }
    close $out
}

# PORT BUDGETS
# The block's own constraints, with scan_en free as in the views. The clock
# of each row is the one whose worst hold path the port starts or ends.
proc write_budget_slacks {file_name} {
    set clock_ports [clock_port_names]
    set out [open $file_name w]
    foreach name $clock_ports {
        puts $out "$name clock - none none"
    }
    foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_ports} {
                continue
            }
            set endpoint_side [expr {$direction eq "input" ? "-from" : "-to"}]
            set clock_side [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
            set clock_name -
            foreach delay {min max} {
                set path_ends [find_timing_paths $endpoint_side $port -path_delay $delay]
                if {[llength $path_ends] > 0 && $clock_name eq "-"} {
                    set clock_name [get_name [get_property [lindex $path_ends 0] $clock_side]]
                }
            }
            puts $out [format "%s %s %s %s %s" $name $direction $clock_name \
                [slack_value [get_property $port slack_max]] [slack_value [get_property $port slack_min]]]
        }
    }
    close $out
}

# RESULT FILES
proc read_slacks {file_name} {
    if {![file exists $file_name]} {
        error "compare: $file_name is missing"
    }
    set rows [dict create]
    set in [open $file_name]
    set number 0
    set value {(none|-?[0-9]+\.[0-9]+)}
    while {[gets $in line] >= 0} {
        incr number
        if {![regexp "^(\\S+) (input|output|clock) (\\S+) $value $value\$" $line -> port direction clock setup hold]} {
            close $in
            error "compare: cannot parse line $number of $file_name: $line"
        }
        dict set rows [list $port $clock] [list $direction $setup $hold]
    }
    close $in
    if {[dict size $rows] == 0} {
        error "compare: $file_name holds no port"
    }
    return $rows
}

proc row_ports {rows} {
    lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]
}

switch $side {
    flat {
        read_flat_design $corner
        constrain_boundary
        write_port_slacks $compare_dir/flat_$corner.txt
    }

    view {
        read_corner_libraries $corner
        read_liberty $views_dir/$view_name.lib

        # WRAPPER
        # Every port of the Liberty cell becomes a top port of the same name.
        set cell [lindex [get_lib_cells $view_name/$design_name] 0]
        set names {}
        set declarations {}
        set connections {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            set direction [get_property $port direction]
            if {$direction ni {input output}} {
                continue
            }
            set name [$port name]
            set range ""
            if {[$port is_bus]} {
                regexp {\[[0-9]+:[0-9]+\]$} [$port bus_name] range
            }
            lappend names $name
            lappend declarations "  [join [concat $direction $range $name]];"
            lappend connections "    .$name\($name\)"
        }
        $ports finish
        set wrapper_file $compare_dir/view_wrapper_$corner.v
        set out [open $wrapper_file w]
        puts $out "module view_wrapper ([join $names {, }]);"
        puts $out [join $declarations \n]
        puts $out "  $design_name block (\n[join $connections ",\n"]\n  );"
        puts $out "endmodule"
        close $out
        read_verilog $wrapper_file
        link_design view_wrapper

        constrain_boundary
        write_port_slacks $compare_dir/view_$corner.txt
    }

    budget {
        read_flat_design $corner
        set clock_tree_built 1
        read_sdc $constraints_dir/func.sdc
        unset_case_analysis [get_ports scan_en]
        write_budget_slacks $compare_dir/budget_$corner.txt
    }

    insertion {
        read_flat_design $corner
        set mode [env_or_default COMPARE_MODE func]
        read_sdc $constraints_dir/$mode.sdc
        set_propagated_clock [all_clocks]

        # The timer passes no clock edge through a clock gate whose test
        # enable is held at 1, so shift mode leaves scan_en free. The clock
        # network is the same in both modes.
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports scan_en]
        }

        # SINKS
        # Registers and SRAM clock pins, as in the clock check. The earliest
        # arrival gives the minimum and the latest the maximum, derates
        # included. The mean takes the midpoint of each pin's early and late
        # arrival, as the port budgets do.
        set sinks [dict create]
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} {
                dict lappend sinks register $pin
            }
        }
        foreach cell [get_cells -filter "ref_name == $macro_master" *] {
            foreach name $sram_clock_pins {
                dict lappend sinks sram [get_pins [get_full_name $cell]/$name]
            }
        }
        set arrivals [dict create]
        dict for {kind pins} $sinks {
            foreach pin $pins {
                set early [get_property $pin arrival_min_rise]
                set late [get_property $pin arrival_max_rise]
                if {[slack_value $early] eq "none" || [slack_value $late] eq "none"} {
                    error "compare: no clock arrival at [get_full_name $pin]"
                }
                foreach clock [get_property $pin clocks] {
                    foreach group [list $kind all] {
                        dict lappend arrivals [list [get_name $clock] $group] [list $early $late]
                    }
                }
            }
        }

        set out [open $compare_dir/insertion_${mode}_$corner.txt w]
        foreach key [lsort [dict keys $arrivals]] {
            set pairs [dict get $arrivals $key]
            set earliest [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
            set latest [tcl::mathfunc::max {*}[lmap pair $pairs {lindex $pair 1}]]
            set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}}]] / [llength $pairs]}]
            set line [format "insertion %-5s %-2s %-7s %-8s %5d pins, min %6.1f ps, mean %6.1f ps, max %6.1f ps" \
                $mode $corner {*}$key [llength $pairs] $earliest $mean $latest]
            puts $line
            puts $out $line
        }
        close $out
    }

    table {
        set corners {ss ff}
        set failures {}
        set summary [dict create]
        set one_sided {}
        set unchecked {}
        set beyond_margin {}
        set listing [open $compare_dir/differences.txt w]
        puts $listing "corner port clock class view_minus_flat_ps flat_margin_ps"
        foreach corner $corners {
            set flat [read_slacks $compare_dir/flat_$corner.txt]
            set view [read_slacks $compare_dir/view_$corner.txt]
            set budget [read_slacks $compare_dir/budget_$corner.txt]

            # PORT MATCHING
            set flat_ports [row_ports $flat]
            set view_ports [row_ports $view]
            foreach port $flat_ports {
                if {$port ni $view_ports} {
                    lappend failures "$corner: port $port of the netlist has no pin in the view"
                }
            }
            foreach port $view_ports {
                if {$port ni $flat_ports} {
                    lappend failures "$corner: pin $port of the view is no port of the netlist"
                }
            }
            foreach port [row_ports $budget] {
                if {$port ni $flat_ports} {
                    lappend failures "$corner: port $port of the budget run is missing from the flat run"
                }
            }

            # DIFFERENCES
            # Both sides have the same clocks, port delays, driver and load,
            # so a slack difference is the model error itself. A larger view
            # slack is optimistic for the top in every class. For an input it
            # is a smaller setup or hold constraint, for an output a shorter
            # maximum or a longer minimum clock-to-output time.
            set compared [dict create]
            dict for {key row} $flat {
                lassign $key port clock
                lassign $row direction flat_setup flat_hold
                if {$direction eq "clock"} {
                    continue
                }
                if {![dict exists $view $key]} {
                    lappend failures "$corner: $port has no row for $clock in the view run"
                    continue
                }
                lassign [dict get $view $key] view_direction view_setup view_hold
                if {$view_direction ne $direction} {
                    lappend failures "$corner: $port is an $direction in the netlist and an $view_direction in the view"
                    continue
                }
                set budget_setup none
                set budget_hold none
                if {[dict exists $budget $key]} {
                    lassign [dict get $budget $key] budget_direction budget_setup budget_hold
                }
                if {$direction eq "input"} {
                    set classes [list "input setup" $flat_setup $view_setup -1 $budget_setup \
                                      "input hold" $flat_hold $view_hold -1 $budget_hold]
                } else {
                    set classes [list "output max" $flat_setup $view_setup -1 $budget_setup \
                                      "output min" $flat_hold $view_hold 1 $budget_hold]
                }
                foreach {class flat_slack view_slack sign margin} $classes {
                    if {$flat_slack eq "none" && $view_slack eq "none"} {
                        continue
                    }
                    dict incr compared $port
                    if {$flat_slack eq "none" || $view_slack eq "none"} {
                        set present [expr {$flat_slack eq "none" ? "view only" : "netlist only"}]
                        lappend one_sided [list $corner $port $clock $class $present]
                        continue
                    }
                    set optimism [expr {$view_slack - $flat_slack}]
                    set change [expr {$sign * $optimism}]
                    if {$margin ne "none" && $optimism > $margin} {
                        lappend beyond_margin [list $corner $port $clock $class $optimism $margin]
                    }
                    puts $listing [format "%s %s %s %s %.2f %s" $corner $port $clock [string map {" " _} $class] $change $margin]
                    foreach {end better} {high > low <} {
                        set entry [list $corner $class $end]
                        if {![dict exists $summary $entry] || [expr "$change $better [lindex [dict get $summary $entry] 0]"]} {
                            dict set summary $entry [list $change $optimism $port $clock]
                        }
                    }
                }
            }
            foreach port $flat_ports {
                if {![dict exists $compared $port]} {
                    lappend unchecked "$corner $port"
                }
            }
        }
        close $listing

        # LARGEST DIFFERENCES
        puts [format "%-6s %-12s %10s  %-24s %-8s %s" corner class view-flat port clock "for the top"]
        foreach corner $corners {
            foreach class {"input setup" "input hold" "output max" "output min"} {
                foreach end {high low} {
                    set entry [list $corner $class $end]
                    if {![dict exists $summary $entry]} {
                        lappend failures "$corner: no $class figure was compared"
                        continue
                    }
                    lassign [dict get $summary $entry] change optimism port clock
                    set verdict [expr {$optimism > 0 ? "optimistic" : $optimism < 0 ? "pessimistic" : "exact"}]
                    puts [format "%-6s %-12s %+10.2f  %-24s %-8s %s" $corner $class $change $port $clock $verdict]
                }
            }
        }

        # PORTS OUTSIDE THE COMPARISON
        puts ""
        puts "ports with no check on either side: [llength $unchecked]"
        foreach entry $unchecked {
            puts "  $entry"
        }
        puts "checks on one side only: [llength $one_sided]"
        foreach entry [lsort -index 1 $one_sided] {
            puts "  [join $entry {  }]"
        }

        # A view that is more optimistic than the block's own margin at a
        # port would let the top pass a path that flat timing fails.
        puts "optimism beyond the flat margin: [llength $beyond_margin]"
        foreach entry $beyond_margin {
            lassign $entry corner port clock class optimism margin
            puts [format "  %s %s %s %s: view %.2f ps optimistic, flat margin %.2f ps" $corner $port $clock $class $optimism $margin]
            lappend failures "$corner: the view can hide a miss of $class at $port"
        }
        puts "per port: $compare_dir/differences.txt"

        if {[llength $failures] > 0} {
            foreach failure $failures {
                puts "FAIL $failure"
            }
            exit 1
        }
    }

    default {
        error "compare: COMPARE_SIDE must be flat, view, budget, insertion or table, not $side"
    }
}
