source flow/settings.tcl

set database $::env(CHECK_DB)
set spef [env_or_default CHECK_SPEF ""]
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set insertion_limit 350.0                 ;# ps, every sink, every corner and mode
set sram_lead_limit 50.0                  ;# ps, at ff
set_thread_count $thread_count

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach liberty_file [dict get $corner_liberty $corner] {
    read_liberty $liberty_file
}

# DESIGN AND MODE
read_db $database
read_sdc $constraints_dir/$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$spef ne ""} {
    read_spef $spef
    set parasitics [file tail $spef]
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clocks: [file tail $database], mode $mode, corner $corner, parasitics from $parasitics"

# Insertion delay takes the late arrival, derates included. The SRAM lead
# and the port register spread compare two branches of one tree, so they take
# the midpoint of the early and late arrival and leave the derates to the
# hold and port timing. Each arrival is that of the sink's active edge: for
# a falling-edge flop the falling edge, less the time of that edge at the
# clock's source.
proc arrival_at {pin side} {
    set edge rise
    set offset 0.0
    if {[regexp {^(SDFL|DFFL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set edge fall
        set clock [lindex [get_property $pin clocks] 0]
        set offset [expr {[get_property $clock period] * [lindex [$clock waveform] 1] / [$clock period]}]
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return $late
    }
    switch $side {
        early {return [expr {$early - $offset}]}
        late {return [expr {$late - $offset}]}
        middle {return [expr {($early + $late) / 2.0 - $offset}]}
    }
}

proc is_timed {value} {
    return [string is double -strict $value]
}

# SINKS
set sinks [dict create register {} gate {} sram {}]
set macros {}
foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        lappend macros $cell
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                dict lappend sinks sram $pin
            }
        }
    } elseif {[string match ICG* [get_property $cell ref_name]]} {
        dict lappend sinks gate [get_pins [get_full_name $cell]/CLK]
    }
}
set macro_names [lmap cell $macros {get_full_name $cell}]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $macro_names} {
        dict lappend sinks register $pin
    }
}

# INSERTION DELAY
set failures 0
set untimed 0
set latest [dict create]
set latest_count [dict create]
dict for {kind pins} $sinks {
    foreach pin $pins {
        set clock_names [lmap clock [get_property $pin clocks] {get_name $clock}]
        set arrival [arrival_at $pin late]
        if {[llength $clock_names] == 0 || ![is_timed $arrival]} {
            if {$untimed < 10} {
                puts "  no clock arrival at [get_full_name $pin]"
            }
            incr untimed
            continue
        }
        foreach clock_name $clock_names {
            set key [list $clock_name $kind]
            dict incr latest_count $key
            if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0]} {
                dict set latest $key [list $arrival [get_full_name $pin]]
            }
        }
    }
}
if {$untimed > 0} {
    puts "FAIL: $untimed clock sinks have no clock arrival"
    incr failures
}
foreach key [lsort [dict keys $latest]] {
    lassign $key clock_name kind
    lassign [dict get $latest $key] arrival pin_name
    set verdict [expr {$arrival <= $insertion_limit ? "ok" : "FAIL"}]
    puts [format "insertion %-7s %-8s %6d sinks, latest %6.1f ps at %s (limit %.0f) %s" \
        $clock_name $kind [dict get $latest_count $key] $arrival $pin_name $insertion_limit $verdict]
    if {$verdict ne "ok"} {
        incr failures
    }
}

# SRAM LEAD
set capture [dict create]
foreach pin [dict get $sinks sram] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set pin_arrival [arrival_at $pin middle]
    if {![dict exists $capture $name] || $pin_arrival > [dict get $capture $name]} {
        dict set capture $name $pin_arrival
    }
}
set worst_lead ""
foreach cell $macros {
    set name [get_full_name $cell]
    if {![dict exists $capture $name]} {
        puts "FAIL: no clock pin found on $name"
        incr failures
        continue
    }
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend data_pins $pin
        }
    }
    set lead ""
    set launcher ""
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        if {![get_property $start is_register_clock]} {
            continue
        }
        set offset [expr {[arrival_at $start middle] - [dict get $capture $name]}]
        if {$lead eq "" || $offset < $lead} {
            set lead $offset
            set launcher [get_full_name $start]
        }
    }
    if {$lead eq ""} {
        puts "FAIL: no register launches into $name"
        incr failures
        continue
    }
    puts [format "sram lead %6.1f ps at %s, earliest launch %s" $lead $name $launcher]
    if {$worst_lead eq "" || $lead < $worst_lead} {
        set worst_lead $lead
    }
}
if {$worst_lead ne ""} {
    if {$corner eq "ff"} {
        set verdict [expr {$worst_lead >= $sram_lead_limit ? "ok" : "FAIL"}]
        puts [format "sram lead worst %.1f ps (limit %.0f at ff) %s" $worst_lead $sram_lead_limit $verdict]
        if {$verdict ne "ok"} {
            incr failures
        }
    } else {
        puts [format "sram lead worst %.1f ps (judged at ff only)" $worst_lead]
    }
}

# PORT REGISTERS
# Registers that take a port or drive one, by clock, around their own mean.
set skipped_ports [concat [get_ports {rst_n cfg_rst_n scan_en}] [lmap clock [all_clocks] {get_property $clock sources}]]
set skipped_names [lmap port $skipped_ports {get_full_name $port}]
set port_registers [dict create]
foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped_names} {
        continue
    }
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        set cell [get_cells -of_objects $end]
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            dict set port_registers [get_full_name $pin] $pin
        }
    }
}
foreach port [all_outputs] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            dict set port_registers [get_full_name $start] $start
        }
    }
}
set by_clock [dict create]
dict for {name pin} $port_registers {
    if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
        continue
    }
    set arrival [arrival_at $pin middle]
    if {![is_timed $arrival]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend by_clock [get_name $clock] [list $arrival $name]
    }
}
dict for {clock_name entries} $by_clock {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sorted [lsort -real -index 0 $entries]
    set early [lindex $sorted 0]
    set late_entry [lindex $sorted end]
    puts [format "port registers %-7s %5d, mean %6.1f ps, spread %+.1f ps (%s) and %+.1f ps (%s)" \
        $clock_name [llength $entries] $mean [expr {[lindex $late_entry 0] - $mean}] [lindex $late_entry 1] \
        [expr {[lindex $early 0] - $mean}] [lindex $early 1]]
}

# VERDICT
if {$failures > 0} {
    puts "clocks: $mode $corner FAIL ($failures)"
    exit 1
}
puts "clocks: $mode $corner pass"
