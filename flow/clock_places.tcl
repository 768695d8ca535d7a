proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns_text {point} {
    global dbu
    return [format "(%.3f, %.3f)" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}

# FEEDS
# A rail is fed where a grid via takes it from M2 up to M5. Between two feeds
# at most one core M5 pitch apart it is fed from both sides.
set feed_pitch [expr {round([dict get $core_strap_m5 pitch] * $dbu)}]
set feeds [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M2"} {
                lassign [center_of $box] x y
                dict lappend feeds $y $x
            }
        }
    }
}
if {[dict size $feeds] == 0} {
    error "no M2 feed vias in the power grid"
}

proc fed_stretches {y} {
    global feeds feed_pitch dbu
    if {![dict exists $feeds $y]} {
        return {}
    }
    set points [lsort -integer -unique [dict get $feeds $y]]
    set stretches {}
    set start [lindex $points 0]
    set previous $start
    foreach point [lrange $points 1 end] {
        if {$point - $previous > $feed_pitch + $dbu / 10} {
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

# The legal site nearest a point, Manhattan, whose two rails are fed from
# both sides across the whole cell, off the sites already taken here.
set taken {}
proc nearest_fed_site {target width} {
    global block taken
    lassign $target target_x target_y
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach lower [fed_stretches [$box yMin]] {
            foreach upper [fed_stretches [$box yMax]] {
                set x0 [expr {max([lindex $lower 0], [lindex $upper 0], [$box xMin])}]
                set x1 [expr {min([lindex $lower 1], [lindex $upper 1], [$box xMax]) - $width}]
                set x [expr {min(max($target_x - $width / 2, $x0), $x1)}]
                set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
                if {$x1 < $x0 || $x > $x1} {
                    continue
                }
                set clash 0
                foreach spot $taken {
                    lassign $spot taken_x0 taken_y taken_x1
                    if {$taken_y == [$box yMin] && $x < $taken_x1 && $taken_x0 < $x + $width} {
                        set clash 1
                    }
                }
                if {$clash} {
                    continue
                }
                set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x [$box yMin] [$row getOrient] [$row getName]]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no fed site near [microns_text $target]"
    }
    return $best
}

# TARGETS
set clock_pin [lindex [[lindex [[$block findBTerm [lindex $clock_ports 0]] getBPins] 0] getBoxes] 0]
set pin_point [center_of $clock_pin]

# Register clock pins below the trunk, through buffers, inverters and
# clock gates. The SRAM gates are off the tree at this point.
set sinks {}
set queue [list $trunk_net]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            lappend sinks [center_of [$iterm getBBox]]
        }
    }
}
if {[llength $sinks] == 0} {
    error "no register sinks below [$trunk_net getName]"
}
set sum_x 0
set sum_y 0
foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
}
set sink_centroid [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]

# PLACES
# The root goes nearest the clock pin, or, where the grade says so, nearest
# the register centroid beside the trunk. A grade may instead give both
# centres in um, taken from an earlier layout, and each buffer goes to the
# fed site nearest its point.
proc database_point {point} {
    global dbu
    return [list [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]]
}
if {$clock_root_target eq "pin"} {
    set root_target [list $pin_point "clock pin"]
} elseif {$clock_root_target eq "registers"} {
    set root_target [list $sink_centroid "register centroid"]
} elseif {$clock_root_target eq "fixed"} {
    set root_target [list [database_point $clock_root_place] "given root place"]
} else {
    error "clock places: clock_root_target is $clock_root_target, not pin, registers or fixed"
}
set trunk_target [list $sink_centroid "register centroid"]
if {$clock_root_target eq "fixed"} {
    set trunk_target [list [database_point $clock_trunk_place] "given trunk place"]
}
foreach {buffer target name} [list $trunk_buffer {*}$trunk_target $root_buffer {*}$root_target] {
    set from [center_of [$buffer getBBox]]
    set width [[$buffer getMaster] getWidth]
    lassign [nearest_fed_site $target $width] distance x y orient row_name
    lappend taken [list $x $y [expr {$x + $width}]]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    puts [format "clock places: %s from %s to %s in %s, %.2f um from the %s %s" [$buffer getName] \
        [microns_text $from] [microns_text [center_of [$buffer getBBox]]] $row_name \
        [expr {double($distance) / $dbu}] $name [microns_text $target]]
}
