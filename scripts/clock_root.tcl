source flow/settings.tcl
source scripts/read_layout.tcl
set layout_file [env_or_default CLOCK_ROOT_LAYOUT $results_dir/final.odb]
set report_file [env_or_default CLOCK_ROOT_FILE ""]

read_layout $layout_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [expr {$report_file eq "" ? "stdout" : [open $report_file w]}]
set clock_name [lindex $clock_ports 0]
set strap_pitch [expr {round([dict get $core_strap_m5 pitch] * $dbu)}]

proc say {text} {
    global out
    puts $out $text
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc routed_length {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}

proc centroid {points} {
    set count [llength $points]
    if {$count == 0} {
        error "no points for a centroid"
    }
    set x_sum 0
    set y_sum 0
    foreach point $points {
        incr x_sum [lindex $point 0]
        incr y_sum [lindex $point 1]
    }
    return [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}

proc point_text {point} {
    return "([um [lindex $point 0]], [um [lindex $point 1]])"
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

say "layout $layout_file"

# CLOCK PIN
set port [$block findBTerm $clock_name]
if {$port eq "NULL"} {
    error "no port $clock_name"
}
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set pin_point [box_center $pin_box]
set pin_layer [[$pin_box getTechLayer] getName]
say "pin $clock_name on $pin_layer at [point_text $pin_point]"

# ROOT AND TRUNK
set port_net [$port getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads [$iterm getInst]
    }
}
if {[llength $root_loads] != 1} {
    error "$clock_name drives [llength $root_loads] cells, not one root buffer"
}
set root [lindex $root_loads 0]
set root_net [output_net $root]
set trunk ""
set root_gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend root_gates $inst
    } elseif {$trunk eq ""} {
        set trunk $inst
    } else {
        error "[$root getName] drives two buffers, [$trunk getName] and [$inst getName]"
    }
}
if {$trunk eq ""} {
    error "no register trunk buffer on [$root_net getName]"
}
set trunk_net [output_net $trunk]
set root_point [box_center [$root getBBox]]
set trunk_point [box_center [$trunk getBBox]]

# SINKS
# The walk goes through buffers, inverters and clock gates. A macro pin ends
# an SRAM branch, any other clock pin is a register sink.
set register_sinks {}
set spare_sinks 0
set sram_pins {}
set sram_gates {}
set tree_buffers 0
set queue [list $trunk_net]
foreach gate $root_gates {
    lappend queue [output_net $gate]
    lappend sram_gates [list root [box_center [$gate getBBox]]]
}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} {
            lappend sram_pins [box_center [$iterm getBBox]]
        } elseif {[regexp {^(BUF|INV|HB|ICG)} $master_name]} {
            if {[string match ICGx8DC* $master_name] && $net eq $trunk_net} {
                lappend sram_gates [list trunk [box_center [$inst getBBox]]]
            } elseif {![string match ICGx8DC* $master_name]} {
                incr tree_buffers
            }
            lappend queue [output_net $inst]
        } else {
            lappend register_sinks [box_center [$iterm getBBox]]
            if {[string match spare_* [$inst getName]]} {
                incr spare_sinks
            }
        }
    }
}
set register_centroid [centroid $register_sinks]
set sram_centroid [centroid $sram_pins]
set gate_centroid [centroid [lmap gate $sram_gates {lindex $gate 1}]]

say "root [$root getName] [[$root getMaster] getName] at [point_text $root_point], [um [manhattan $pin_point $root_point]] um from the pin (Manhattan)"
say "trunk [$trunk getName] [[$trunk getMaster] getName] at [point_text $trunk_point], [um [manhattan $root_point $trunk_point]] um from the root"
say "routed [$port_net getName] [um [routed_length $port_net]] um, [$root_net getName] [um [routed_length $root_net]] um, [$trunk_net getName] [um [routed_length $trunk_net]] um"
say "register sinks [llength $register_sinks] ($spare_sinks spare flops) through $tree_buffers buffers and register gates, centroid [point_text $register_centroid]"
say "trunk to the register centroid [um [manhattan $trunk_point $register_centroid]] um"
say "SRAM pins [llength $sram_pins], centroid [point_text $sram_centroid]"
set root_gate_count [llength [lsearch -all -index 0 $sram_gates root]]
say "SRAM gates [llength $sram_gates] ($root_gate_count on the root net), centroid [point_text $gate_centroid]"

# FED STRETCHES OF EACH RAIL
# A rail is fed where an M2 via of the grid takes it up to M5. Between two
# feeds at most one strap pitch apart it is fed from both sides. The row ends
# beyond the first and last feed hang on one side only.
set feeds [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M2"} {
                lassign [box_center $box] x y
                dict lappend feeds $y $x
            }
        }
    }
}

# Intervals of x on the rail at y over which no two neighbouring feeds are
# more than one strap pitch apart.
proc fed_stretches {y} {
    global feeds strap_pitch dbu
    set stretches {}
    if {![dict exists $feeds $y]} {
        return $stretches
    }
    set points [lsort -integer -unique [dict get $feeds $y]]
    set start [lindex $points 0]
    set previous $start
    foreach point [lrange $points 1 end] {
        if {$point - $previous > $strap_pitch + $dbu / 10} {
            if {$previous > $start} {
                lappend stretches [list $start $previous]
            }
            set start $point
        }
        set previous $point
    }
    if {$previous > $start} {
        lappend stretches [list $start $previous]
    }
    return $stretches
}

proc inside_stretch {stretches x0 x1} {
    foreach stretch $stretches {
        if {[lindex $stretch 0] <= $x0 && $x1 <= [lindex $stretch 1]} {
            return 1
        }
    }
    return 0
}

# Both rails of a cell's row fed from both sides across the cell.
proc cell_fed {inst} {
    set box [$inst getBBox]
    return [expr {[inside_stretch [fed_stretches [$box yMin]] [$box xMin] [$box xMax]] &&
                  [inside_stretch [fed_stretches [$box yMax]] [$box xMin] [$box xMax]]}]
}

foreach inst [list $root $trunk] {
    set state [expr {[cell_fed $inst] ? "between two feeds on both rails" : "on a rail end fed from one side"}]
    say "[$inst getName] is $state"
}

# RULE
# Each buffer goes to the legal site nearest its target whose two rails are
# fed from both sides across the cell: the root nearest the clock pin, the
# trunk nearest the register centroid. Occupancy is left to the legalizer.
set buffer_width [[$trunk getMaster] getWidth]
proc nearest_fed_site {target} {
    global block buffer_width
    lassign $target target_x target_y
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set lower [fed_stretches [$box yMin]]
        set upper [fed_stretches [$box yMax]]
        foreach stretch $lower {
            foreach other $upper {
                set x0 [expr {max([lindex $stretch 0], [lindex $other 0], [$box xMin])}]
                set x1 [expr {min([lindex $stretch 1], [lindex $other 1], [$box xMax]) - $buffer_width}]
                if {$x1 < $x0} {
                    continue
                }
                set x [expr {min(max($target_x - $buffer_width / 2, $x0), $x1)}]
                set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
                if {$x > $x1} {
                    continue
                }
                set point [list [expr {$x + $buffer_width / 2}] $row_y]
                set distance [manhattan $point $target]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $point [$row getName]]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no fed site found near [point_text $target]"
    }
    return $best
}

lassign [nearest_fed_site $pin_point] root_move rule_root root_row
lassign [nearest_fed_site $register_centroid] trunk_move rule_trunk trunk_row
say "rule root in $root_row at [point_text $rule_root], [um [manhattan $pin_point $rule_root]] um from the pin"
say "rule trunk in $trunk_row at [point_text $rule_trunk], [um $trunk_move] um from the register centroid"
say "rule wires (Manhattan): pin to root [um [manhattan $pin_point $rule_root]] um, root to trunk [um [manhattan $rule_root $rule_trunk]] um, root to the SRAM gate centroid [um [manhattan $rule_root $gate_centroid]] um"
say "placed wires (Manhattan): pin to root [um [manhattan $pin_point $root_point]] um, root to trunk [um [manhattan $root_point $trunk_point]] um, root to the SRAM gate centroid [um [manhattan $root_point $gate_centroid]] um"

if {$out ne "stdout"} {
    close $out
}
