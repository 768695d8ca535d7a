source flow/settings.tcl
set input_db [env_or_default TRACE_DB $results_dir/7_cts.odb]
set trace_file [env_or_default TRACE_FILE build/trace_hold/[file tail [file dirname $results_dir]].txt]
set analysis_corners {ss ff}
source flow/read_design.tcl
set clock_tree_built 1
source flow/timing_setup.tcl
source flow/clock_network.tcl

file mkdir [file dirname $trace_file]
set out [open $trace_file w]
puts $out "database $input_db"

# Early and late rising clock arrival at a pin in one scene.
proc clock_edges {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

proc clock_mid {pin scene} {
    lassign [clock_edges $pin $scene] early late
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    return [format "%5d  min %6.1f  p10 %6.1f  mean %6.1f  p90 %6.1f  max %6.1f" $count \
        [lindex $sorted 0] [lindex $sorted [expr {$count / 10}]] [mean $sorted] \
        [lindex $sorted [expr {($count * 9) / 10}]] [lindex $sorted end]]
}

proc is_hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc master_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Registers of the core clock, without clock gates and macros.
proc core_registers {} {
    global macro_master
    set registers {}
    foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
        set master [master_of $pin]
        if {$master ne $macro_master && ![string match ICG* $master]} {
            lappend registers $pin
        }
    }
    return $registers
}

# ROOT AND TRUNK NETS
# Pin capacitance is the larger end of the report's range.
set core_clock_net [[$block findBTerm clk] getNet]
set root_buffer [[lindex [$core_clock_net getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
set trunk_net [$block findNet clock_register_net]
foreach net [list $root_net $trunk_net] {
    puts $out "\nnet [sta_name $net]"
    with_output_to_variable text {report_net -digits 2 [sta_name $net]}
    set pin_total 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+) input \((\S+)\) [-0-9.]+-([-0-9.]+)} $line -> pin master capacitance]} {
            set pin_total [expr {$pin_total + $capacitance}]
            puts $out [format "  load %-70s %-22s %5.2f fF" $pin $master $capacitance]
        } elseif {[regexp {capacitance} $line]} {
            puts $out "  [string trim $line]"
        }
    }
    puts $out [format "  load pins, larger end: %.1f fF" $pin_total]
}
foreach pin_name [list [sta_name $root_buffer]/Y clock_register_trunk/Y] {
    foreach scene {ss ff} {
        lassign [clock_edges [get_pins $pin_name] $scene] early late
        puts $out [format "arrival %-24s %s early %6.1f late %6.1f ps" $pin_name $scene $early $late]
    }
}

# CLOCK ARRIVALS
# Midway between early and late, as the SRAM lead and the port budgets take
# them. Registers are grouped by the tree buffer on the trunk net that they
# hang from, and by the number of cells between them and the trunk.
proc report_arrivals {title} {
    global out trunk_net macro_master
    set registers [core_registers]
    set srams [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name =~ *clk"]
    foreach scene {ff ss} {
        set arrivals {}
        set by_depth [dict create]
        set by_branch [dict create]
        set listed {}
        foreach pin $registers {
            set mid [clock_mid $pin $scene]
            lappend arrivals $mid
            set path [clock_path [sta::sta_to_db_pin $pin]]
            set trunk_index [lsearch -index 0 $path $trunk_net]
            set branch [expr {$trunk_index < 1 ? "none" : [lindex $path [expr {$trunk_index - 1}] 1]}]
            dict lappend by_depth $trunk_index $mid
            dict lappend by_branch $branch $mid
            lappend listed [list $mid [get_full_name $pin] $branch]
        }
        puts $out "\n$title, $scene clock arrival (count, ps)"
        puts $out "  registers          [summary $arrivals]"
        if {![catch {lmap pin $srams {clock_mid $pin $scene}} sram_arrivals]} {
            puts $out "  SRAM clock pins    [summary $sram_arrivals]"
        }
        foreach depth [lsort -integer [dict keys $by_depth]] {
            puts $out [format "  %d cells below     %s" $depth [summary [dict get $by_depth $depth]]]
        }
        foreach branch [lsort [dict keys $by_branch]] {
            if {$branch eq "none"} {
                puts $out "  not under the trunk [summary [dict get $by_branch $branch]]"
                continue
            }
            set input [get_pins [string map {/Y /A} $branch]]
            puts $out [format "  under %-22s %s, input %.1f, output %.1f" $branch \
                [summary [dict get $by_branch $branch]] [clock_mid $input $scene] [clock_mid [get_pins $branch] $scene]]
        }
        set listed [lsort -real -index 0 $listed]
        foreach row [concat [lrange $listed 0 1] [lrange $listed end-1 end]] {
            puts $out [format "    %6.1f %s under %s" {*}$row]
        }
    }
}
report_arrivals "tree stage"

# HOLD BUFFERS AND THEIR ENDS
# Each buffer is followed through any chain of hold buffers to the pins that
# the chain ends on.
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        lappend hold_buffers $inst
    }
}
proc chain_ends {inst} {
    set ends {}
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold_buffer $load]} {
            lappend ends {*}[chain_ends $load]
        } else {
            lappend ends "[sta_name $load]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        lappend ends [$bterm getName]
    }
    return $ends
}
set buffer_ends [dict create]
foreach inst $hold_buffers {
    dict set buffer_ends [$inst getName] [lsort -unique [chain_ends $inst]]
}

# HOLD BUFFERS TAKEN OUT
# Each buffer's loads join its input net and the buffer is deleted, in this
# session only. This gives the timing that the repair started from.
foreach inst $hold_buffers {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
        error "[$inst getName] drives a port"
    }
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
puts $out "\nremoved [llength $hold_buffers] hold buffers"

# ENDPOINT KINDS
proc pin_kind {pin} {
    global macro_master
    if {[get_property $pin is_port]} {
        return port
    }
    set master [master_of $pin]
    if {$master eq $macro_master} {
        return sram
    }
    if {[string match ICG* $master]} {
        return gate
    }
    switch [get_property $pin lib_pin_name] {
        SI {return scan}
        D - CLK - Q - QN {return flop}
    }
    return logic
}

# HOLD BEFORE THE REPAIR
# Every endpoint under the repair's margin, with its worst path. Skew is the
# late capture clock less the launch, which for a port is the early arrival
# of the budget's reference register. The offset is the capture register's
# midway arrival less the mean of the core clock's registers.
proc hold_table {title} {
    global out hold_margin
    set endpoint_slack [dict create]
    set endpoint_kind [dict create]
    foreach scene {ss ff} {
        set mean_arrival [mean [lmap pin [core_registers] {clock_mid $pin $scene}]]
        set worst_port ""
        set rows [dict create]
        set paths [find_timing_paths -path_delay min -scene $scene -slack_max $hold_margin \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $paths {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            set end_name [get_full_name $end]
            set slack [get_property $path slack]
            set kind "[pin_kind $start]>[pin_kind $end] [get_name [get_property $path endpoint_clock]]"
            if {![dict exists $endpoint_slack $end_name] || $slack < [dict get $endpoint_slack $end_name]} {
                dict set endpoint_slack $end_name $slack
            }
            if {$scene eq "ff" || ![dict exists $endpoint_kind $end_name]} {
                dict set endpoint_kind $end_name $kind
            }
            set launch [get_property [lindex [get_property $path points] 0] arrival]
            set capture_pin [get_property $path endpoint_clock_pin]
            set skew 0.0
            set offset 0.0
            if {$capture_pin ne "" && $capture_pin ne "NULL"} {
                lassign [clock_edges $capture_pin $scene] capture_early capture_late
                set skew [expr {$capture_late - $launch}]
                set offset [expr {($capture_early + $capture_late) / 2 - $mean_arrival}]
            }
            dict lappend rows $kind [list $slack $skew $offset [get_full_name $start] $end_name]
            if {[pin_kind $start] eq "port" && ($worst_port eq "" || $slack < [lindex $worst_port 0])} {
                set worst_port [list $slack [get_full_name $start] $end_name]
            }
        }
        set slacks [lmap path $paths {get_property $path slack}]
        set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
        puts $out [format "\n%s, %s hold: %d endpoints under 0 (worst %.1f, total %.1f ps), %d under %s ps" \
            $title $scene [llength $negative] [tcl::mathfunc::min 0 {*}$negative] \
            [tcl::mathop::+ 0 {*}$negative] [llength $slacks] $hold_margin]
        puts $out "  kind, clock        under 0  under margin  worst  total under 0  mean skew  mean offset (ps)"
        dict for {kind list} $rows {
            set slacks [lmap row $list {lindex $row 0}]
            set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
            puts $out [format "  %-18s %7d %13d %7.1f %14.1f %10.1f %12.1f" $kind [llength $negative] \
                [llength $list] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0 {*}$negative] \
                [mean [lmap row $list {lindex $row 1}]] [mean [lmap row $list {lindex $row 2}]]]
            foreach row [lrange [lsort -real -index 0 $list] 0 1] {
                puts $out [format "    %6.1f  skew %6.1f  offset %6.1f  %s -> %s" {*}$row]
            }
        }
        if {$worst_port ne ""} {
            with_output_to_variable text {
                report_checks -path_delay min -scene $scene -from [get_ports [lindex $worst_port 1]] \
                    -to [get_pins [lindex $worst_port 2]] -format full_clock_expanded -digits 1
            }
            puts $out $text
        }
    }
    set negative [lmap slack [dict values $endpoint_slack] {expr {$slack < 0 ? $slack : [continue]}}]
    puts $out [format "%s, either corner: %d endpoints under 0, total %.1f ps at the worse corner of each" \
        $title [llength $negative] [tcl::mathop::+ 0 {*}$negative]]
    return $endpoint_kind
}
set endpoint_kind [hold_table "before hold repair"]

# HOLD BUFFERS BY ENDPOINT KIND
# A buffer counts for the kind of the endpoints that its chain ends on (the
# fast corner's path where both corners list one). An end that no path under
# the margin reaches is named by its own pin.
set buffer_kinds [dict create]
dict for {name ends} $buffer_ends {
    set kinds {}
    foreach end $ends {
        if {[dict exists $endpoint_kind $end]} {
            lappend kinds [dict get $endpoint_kind $end]
        } else {
            lappend kinds "other [pin_kind [get_pins $end]]"
        }
    }
    set kinds [lsort -unique $kinds]
    dict incr buffer_kinds [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
}
puts $out "\nhold buffers by the kind of their ends"
dict for {kind count} $buffer_kinds {
    puts $out [format "  %-14s %5d" $kind $count]
}

# SRAM BRANCHES OFF THE ROOT AND TRUNK
# The SRAM gates or branch buffers are disconnected in this session, so the
# arrivals and hold show the tree without their load.
set branch_cells 0
foreach net [list $root_net $trunk_net] {
    foreach iterm [$net getITerms] {
        set name [sta_name [$iterm getInst]]
        if {[$iterm isInputSignal] && ![string match clkbuf* $name] && $name ne "clock_register_trunk"} {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            incr branch_cells
        }
    }
}
estimate_parasitics -placement
puts $out "\ndisconnected $branch_cells SRAM branch cells from the root and trunk nets"
foreach net [list $root_net $trunk_net] {
    with_output_to_variable text {report_net -digits 2 [sta_name $net]}
    regexp {Total capacitance: (\S+)} $text -> capacitance
    puts $out "  [sta_name $net] total capacitance $capacitance fF"
}
report_arrivals "without the SRAM branches"
hold_table "without the SRAM branches"

close $out
