source flow/settings.tcl
set input_db $results_dir/4_global_place.odb
source flow/read_design.tcl
source flow/timing_setup.tcl

proc center_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_near {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc sorted_by_y {flops} {
    set points [lmap flop $flops {list $flop [lindex [center_of $flop] 1]}]
    return [lmap point [lsort -real -index 1 $points] {lindex $point 0}]
}

proc serpentine {points} {
    global scan_stripe_height
    set bottom [lindex [lsort -real -index 2 $points] 0 2]
    set stripes [dict create]
    foreach point $points {
        dict lappend stripes [expr {int(([lindex $point 2] - $bottom) / $scan_stripe_height)}] $point
    }
    set order {}
    foreach stripe [lsort -integer [dict keys $stripes]] {
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        foreach point [lsort -real $direction -index 1 [dict get $stripes $stripe]] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# Flops behind one clock gate share their whole clock path once the tree
# stands, so a chain that takes them one after another needs no hold buffer
# between them. A gate's flops travel the serpentine as one unit at their
# centroid. Flops of larger groups (the stall gates, the ungated clock) go
# alone and are left to the tree's clustering by place.
proc serpentine_order {flops} {
    global scan_gate_group
    set groups [dict create]
    foreach flop $flops {
        set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
        dict lappend groups [expr {$driver eq "NULL" ? "" : [$driver getInst]}] $flop
    }
    set units {}
    dict for {gate members} $groups {
        if {$gate ne "" && [llength $members] <= $scan_gate_group} {
            lappend units $members
        } else {
            foreach flop $members {
                lappend units [list $flop]
            }
        }
    }

    set points {}
    foreach unit $units {
        set x 0.0
        set y 0.0
        foreach flop $unit {
            lassign [center_of $flop] flop_x flop_y
            set x [expr {$x + $flop_x / [llength $unit]}]
            set y [expr {$y + $flop_y / [llength $unit]}]
        }
        lappend points [list $unit $x $y]
    }
    set order {}
    foreach unit [serpentine $points] {
        lappend order {*}[serpentine [lmap flop $unit {concat [list $flop] [center_of $flop]}]]
    }
    return $order
}

# Removes the constant drivers that fed a scan output in the RTL, back to
# the tie cell, once nothing else reads them. The pins of each removed cell
# are kept in removed_pins.
set removed_pins {}
proc remove_dead_drivers {net} {
    global removed_pins
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|TIE|HB)} $master_name]} {
            error "scan output driven by $master_name [$inst getName]"
        }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        lappend removed_pins {*}[$inst getITerms]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
    odb::dbNet_destroy $net
}

proc port_net {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin net_name} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
    }
    return $net
}

proc bisect {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lsort -real [lmap load $loads {lindex $load 1}]]
    set ys [lsort -real [lmap load $loads {lindex $load 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [bisect [lrange $sorted $half end] $limit]]
}

# FLOPS BY CLOCK
set flop_clock [dict create]
foreach clock_name [list $scan_core_clock $scan_config_clock] {
    foreach cell [all_registers -clock $clock_name -cells] {
        dict set flop_clock [[sta::sta_to_db_inst $cell] getName] $clock_name
    }
}
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $flop_clock [$inst getName]]} {
        error "scan flop [$inst getName] is on neither $scan_core_clock nor $scan_config_clock"
    }
    if {[dict get $flop_clock [$inst getName]] eq $scan_core_clock} {
        lappend core_flops $inst
    } else {
        lappend config_flops $inst
    }
}

# CHAINS
# The core flops are cut into stripes of equal count from south to north, so
# the chains differ in length by one flop at most. The configuration clock
# flops form the last chain.
set sorted [sorted_by_y $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set length [expr {[llength $sorted] / $scan_core_chains + ($chain < [llength $sorted] % $scan_core_chains)}]
    lappend chains [serpentine_order [lrange $sorted $start [expr {$start + $length - 1}]]]
    incr start $length
}
lappend chains [serpentine_order $config_flops]

# A chain must not end on the first stage of a synchronizer, so the last flop
# that is not one is moved to the end.
set chains [lmap chain $chains {
    set index [expr {[llength $chain] - 1}]
    while {$index >= 0 && [string match $synchronizer_first_stage [[lindex $chain $index] getName]]} {
        incr index -1
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

# STITCH
set buffer_master [$db findMaster $scan_out_buffer]
set chain_file [open $scan_chain_file w]
set chain_index 0
foreach chain $chains {
    set previous_net [port_net "scan_in\[$chain_index\]"]
    set position 0
    foreach flop $chain {
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net $flop QN "scan_chain_${chain_index}_$position"]
        set netlist_name [string map {\\ {}} [$flop getName]]
        puts $chain_file "$chain_index $position [dict get $flop_clock [$flop getName]] $netlist_name"
        incr position
    }

    set bterm [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old_net
    }
    set out_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    place_near $buffer {*}[center_of [lindex $chain end]]
    incr chain_index
}
close $chain_file

# SCAN ENABLE TREE
set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        lappend loads [concat [list $iterm] [center_of [$iterm getInst]]]
    }
}
foreach flop [concat $core_flops $config_flops] {
    lappend loads [concat [list [$flop findITerm SE]] [center_of $flop]]
}

# Synthesis ties the test enable of the gates that it infers low, which
# would stop the clock of their registers during shift. Each such gate
# joins the scan enable tree, and its tie cell goes once nothing reads it.
# The gates are listed first, since a dead buffer deleted on the way would
# stop a walk over all cells.
set clock_gates 0
set gate_insts {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_insts $inst
    }
}
foreach inst $gate_insts {
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]

    # The gates of the RTL were on scan_en and are already among the loads.
    # One behind a buffer of scan_en joins the tree itself, and the buffer,
    # dead then, leaves the loads.
    if {$old_net eq "NULL"} {
        continue
    }
    $test_enable disconnect
    remove_dead_drivers $old_net
    lappend loads [concat [list $test_enable] [center_of $inst]]
    incr clock_gates
}
# Pins are compared by handle, which holds as no cell is created between the
# deletions and this filter.
set loads [lmap load $loads {
    if {[lindex $load 0] in $removed_pins} {
        continue
    }
    set load
}]
puts "scan enable: $clock_gates clock-gate test enables joined to scan_en"

set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set next_loads {}
    set index 0
    foreach group [bisect $loads $scan_enable_fanout] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set x 0.0
        set y 0.0
        foreach load $group {
            [lindex $load 0] connect $net
            set x [expr {$x + [lindex $load 1] / [llength $group]}]
            set y [expr {$y + [lindex $load 2] / [llength $group]}]
        }
        place_near $buffer $x $y
        lappend next_loads [list [$buffer findITerm A] $x $y]
        incr index
    }
    set loads $next_loads
    incr level
}

set root [odb::dbInst_create $block [$db findMaster $scan_enable_root_buffer] scan_enable_root_buffer]
set root_net [odb::dbNet_create $block scan_enable_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net
foreach load $loads {
    [lindex $load 0] connect $root_net
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_near $root [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 1.0}]

# STITCH CHECK
foreach flop [concat $core_flops $config_flops] {
    foreach pin {SI SE} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} {
            error "[$flop getName]/$pin is not connected"
        }
    }
}
puts "scan chains: [llength $core_flops] core flops in $scan_core_chains chains,\
    [llength $config_flops] configuration flops in one, scan enable tree of [expr {$level + 1}] levels"

global_connect
check_supply_pins
check_endpoints
write_db $results_dir/5_scan_stitch.odb
