source flow/settings.tcl
set input_db [env_or_default HOLD_DB $results_dir/final.odb]
set hold_sdc [env_or_default HOLD_SDC constraints/grade900/func.sdc]
set hold_spef [env_or_default HOLD_SPEF ""]
set hold_file [env_or_default HOLD_FILE $reports_dir/hold_paths.txt]
set analysis_corners [env_or_default HOLD_CORNERS {ss ff}]
source flow/read_design.tcl
source flow/clock_network.tcl

# PARASITICS
# Without HOLD_SPEF the routed wires are extracted as the flow does. A SPEF
# given instead, such as sign-off's, is read into every corner.
source flow/extraction.tcl
if {$hold_spef eq ""} {
    set spef_file [file rootname $hold_file].spef
    extract_routed $spef_file
    file delete $spef_file
} else {
    foreach corner $analysis_corners {
        read_spef -corner $corner $hold_spef
    }
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $hold_sdc
set_propagated_clock [all_clocks]

# PATH CLASS
# HOLD_FROM and HOLD_TO are cell patterns (the macros of one lane, for
# example). A pattern that matches nothing stops the run.
set selection {}
foreach {option variable} {-from HOLD_FROM -to HOLD_TO} {
    set pattern [env_or_default $variable ""]
    if {$pattern eq ""} {
        continue
    }
    set cells [get_cells $pattern]
    if {[llength $cells] == 0} {
        error "hold paths: $variable matches no cell ($pattern)"
    }
    lappend selection $option $cells
}
set path_count [env_or_default HOLD_COUNT 10]

# The clock pin of the start cell that has an arc to the startpoint: CLK of
# a flop, rclk of a macro's read data. A port has none, so its launch reads
# 0 and its data column includes the input delay.
proc launch_clock_pin {start} {
    if {[get_property $start is_port]} {
        return ""
    }
    foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
        if {[llength [get_timing_edges -from $pin -to $start]] > 0} {
            return $pin
        }
    }
    error "hold paths: no clock pin launches [get_full_name $start]"
}

# Routed length of every net that the data path drives, in um.
proc data_wire {path} {
    global dbu
    set total 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set wire [[[sta::sta_to_db_pin $pin] getNet] getWire]
        if {$wire ne "NULL"} {
            incr total [$wire getLength]
        }
    }
    return [expr {double($total) / $dbu}]
}

proc hold_buffers {path} {
    set count 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
            && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
            incr count
        }
    }
    return $count
}

# Clock cells from a clock pin back to the port, nearest first.
proc clock_cells {pin} {
    set drivers {}
    foreach step [clock_path [sta::sta_to_db_pin $pin]] {
        lassign $step net driver master
        if {$driver ne ""} {
            lappend drivers "$driver ($master)"
        }
    }
    return [join $drivers " < "]
}

# WORST PATHS
# Launch is the early clock at the start cell and capture the late clock at
# the end register. Data is the arrival at the endpoint less the launch.
set out [open $hold_file w]
puts $out "database $input_db"
puts $out "parasitics [expr {$hold_spef eq {} ? {extracted as the flow does} : $hold_spef}]"
puts $out "from [env_or_default HOLD_FROM any] to [env_or_default HOLD_TO any]"
foreach corner $analysis_corners {
    set paths [find_timing_paths -path_delay min -scene $corner {*}$selection \
        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "hold paths: no path at $corner"
    }
    set paths [lrange $paths 0 [expr {$path_count - 1}]]
    puts $out "\n$corner hold, ps"
    puts $out [format "%7s %7s %7s %7s %7s %5s %7s  %s" slack launch capture skew data hold wire_um "startpoint -> endpoint"]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set clock_pin [launch_clock_pin $start]
        set launch [expr {$clock_pin eq "" ? 0.0 : [clock_arrival $clock_pin $corner early]}]
        set capture_pin [get_property $path endpoint_clock_pin]
        set capture [expr {$capture_pin in {"" NULL} ? 0.0 : [clock_arrival $capture_pin $corner late]}]
        puts $out [format "%7.1f %7.1f %7.1f %7.1f %7.1f %5d %7.1f  %s -> %s" [get_property $path slack] \
            $launch $capture [expr {$capture - $launch}] [expr {$arrival - $launch}] [hold_buffers $path] \
            [data_wire $path] [get_full_name $start] [get_full_name $end]]
    }

    # The worst path in full, with the branch that clocks its start cell.
    set worst [lindex $paths 0]
    set start [get_property $worst startpoint]
    set clock_pin [launch_clock_pin $start]
    if {$clock_pin ne ""} {
        puts $out "launch clock [get_full_name $clock_pin] < [clock_cells $clock_pin]"
    }
    with_output_to_variable text {
        report_checks -path_delay min -scene $corner -through $start -to [get_property $worst endpoint] \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $out $text
}
close $out
puts "hold paths: [llength $analysis_corners] corners, $path_count paths each, written to $hold_file"
