source flow/settings.tcl
source scripts/read_layout.tcl
set layout_file [env_or_default IR_TRACE_LAYOUT $results_dir/final.odb]
set point [env_or_default IR_TRACE_POINT ""]
set cell_names [env_or_default IR_TRACE_CELLS "clkbuf_0_clk clock_register_trunk"]
set trace_file [env_or_default IR_TRACE_FILE ""]
set window 16.0                           ;# um each side of the point for the strap lists

if {[llength $point] != 2 || ![string is double -strict [lindex $point 0]] ||
    ![string is double -strict [lindex $point 1]]} {
    error "IR_TRACE_POINT must be 'x y' in um, not '$point'"
}

read_layout $layout_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [expr {$trace_file eq "" ? "stdout" : [open $trace_file w]}]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc um {value} {
    return [format %.3f [microns $value]]
}

proc center {lower upper} {
    return [expr {($lower + $upper) / 2}]
}

proc say {text} {
    global out
    puts $out $text
}

lassign $point point_x point_y
set x [expr {round($point_x * $dbu)}]
set y [expr {round($point_y * $dbu)}]
set reach [expr {round($window * $dbu)}]
say "layout $layout_file"
say "point [um $x] [um $y]"

# CELLS
foreach name $cell_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        say "cell $name: not in this layout"
        continue
    }
    set box [$inst getBBox]
    say [format "cell %s %s at %s %s to %s %s, centre %s %s, %s" $name [[$inst getMaster] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
        [um [center [$box xMin] [$box xMax]]] [um [center [$box yMin] [$box yMax]]] [$inst getOrient]]
}

# ROW SEGMENT AT THE POINT
set segment ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y <= [$box yMax] && [$box xMin] <= $x && $x <= [$box xMax]} {
        set segment $box
        say "row [$row getName] from [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]]"
        break
    }
}
if {$segment eq ""} {
    error "no row holds the point [um $x] [um $y]"
}

# MACROS AT THE ROW ENDS
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] > $y || [$box yMax] < $y} {
        continue
    }
    if {[$box xMax] <= [$segment xMin]} {
        set side west
        set gap [expr {[$segment xMin] - [$box xMax]}]
    } elseif {[$box xMin] >= [$segment xMax]} {
        set side east
        set gap [expr {[$box xMin] - [$segment xMax]}]
    } else {
        continue
    }
    if {$gap <= $reach} {
        say "macro [$inst getName] [$inst getOrient] x [um [$box xMin]] to [um [$box xMax]], y [um [$box yMin]] to [um [$box yMax]], [um $gap] um $side of the row ends"
    }
}

proc over_macro {wire} {
    global macros
    lassign $wire layer x0 y0 x1 y1
    foreach macro $macros {
        lassign $macro name mx0 my0 mx1 my1
        if {$x0 >= $mx0 && $x1 <= $mx1 && $y0 >= $my0 && $y1 <= $my1} {
            return $name
        }
    }
    return ""
}

# SUPPLY SHAPES
# Every wire and via of a net, as {layer xmin ymin xmax ymax}, with vias
# named by their lower layer.
proc net_shapes {net} {
    set wires {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lappend vias [list [[$via getBottomLayer] getName] {*}$corners]
            } else {
                lappend wires [list [[$box getTechLayer] getName] {*}$corners]
            }
        }
    }
    return [list $wires $vias]
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    lassign [net_shapes $net] wires vias

    # RAILS OF THE ROW
    foreach edge [list [$segment yMin] [$segment yMax]] {
        foreach wire $wires {
            lassign $wire layer x0 y0 x1 y1
            if {$layer ne "M1" || $y0 > $edge || $y1 < $edge || $x0 > $x || $x1 < $x} {
                continue
            }
            set feeds {}
            foreach via $vias {
                lassign $via lower vx0 vy0 vx1 vy1
                if {$lower eq "M2" && $vy0 <= $edge && $edge <= $vy1 && $x0 <= $vx1 && $vx0 <= $x1} {
                    lappend feeds [center $vx0 $vx1]
                }
            }
            set feeds [lsort -integer -unique $feeds]
            set west {}
            set east {}
            set near {}
            foreach feed $feeds {
                lappend [expr {$feed <= $x ? "west" : "east"}] $feed
                if {abs($feed - $x) <= $reach} {
                    lappend near [um $feed]
                }
            }
            say "$net_name rail M1 and M2 at y [um [center $y0 $y1]] from [um $x0] to [um $x1]"
            say "  fed down from M5 at x: $near"
            if {[llength $west] > 0} {
                say "  nearest feed west [um [lindex $west end]], [um [expr {$x - [lindex $west end]}]] um away"
            } else {
                say "  no feed west of the point, rail end [um [expr {$x - $x0}]] um away"
            }
            if {[llength $east] > 0} {
                say "  nearest feed east [um [lindex $east 0]], [um [expr {[lindex $east 0] - $x}]] um away"
            } else {
                say "  no feed east of the point, rail end [um [expr {$x1 - $x}]] um away"
            }
        }
    }

    # STRAPS ACROSS THE POINT
    # Straps within the window that cross the point's row (vertical layers)
    # or column (horizontal layers). One near the point that misses it has
    # been cut there.
    foreach layer {M5 M6 M7 M8 M9} {
        set crossing {}
        set cut {}
        foreach wire $wires {
            lassign $wire shape_layer x0 y0 x1 y1
            if {$shape_layer ne $layer} {
                continue
            }
            if {$y1 - $y0 > $x1 - $x0} {
                lassign [list $x0 $x1 $y0 $y1 $x $y] across0 across1 along0 along1 across along
            } else {
                lassign [list $y0 $y1 $x0 $x1 $y $x] across0 across1 along0 along1 across along
            }
            set position [center $across0 $across1]
            if {abs($position - $across) > $reach} {
                continue
            }
            if {$along0 <= $along && $along <= $along1} {
                lappend crossing [list $position [expr {$across1 - $across0}] $along0 $along1 [over_macro $wire]]
            } else {
                dict lappend cut $position "[um $along0]-[um $along1]"
            }
        }
        set crossing [lsort -integer -index 0 -unique $crossing]
        set axis [expr {$layer in {M6 M8} ? "y" : "x"}]
        if {[llength $crossing] == 0} {
            say "$net_name $layer: no strap within $window um crosses the point"
        }
        set previous ""
        foreach strap $crossing {
            lassign $strap position width start end macro
            set pitch [expr {$previous eq "" ? "" : ", [um [expr {$position - $previous}]] from the last"}]
            set where [expr {$macro eq "" ? "" : ", over $macro"}]
            say [format "%s %s at %s %s, %s wide, from %s to %s%s%s" $net_name $layer $axis [um $position] \
                [um $width] [um $start] [um $end] $pitch $where]
            set previous $position
        }
        dict for {position spans} $cut {
            if {[lsearch -index 0 $crossing $position] < 0} {
                say "$net_name $layer at $axis [um $position] misses the point, present only over [join $spans {, }]"
            }
        }
    }

    # VIAS DOWN FROM EACH STRAP LAYER
    foreach lower {M2 M3 M4 M5 M6 M7 M8} {
        set count 0
        set nearest ""
        foreach via $vias {
            lassign $via via_layer vx0 vy0 vx1 vy1
            if {$via_layer ne $lower} {
                continue
            }
            set distance [expr {hypot([center $vx0 $vx1] - $x, [center $vy0 $vy1] - $y)}]
            if {$distance <= $reach} {
                incr count
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance [center $vx0 $vx1] [center $vy0 $vy1]]
                }
            }
        }
        if {$count > 0} {
            lassign $nearest distance via_x via_y
            say "$net_name vias from $lower up: $count within $window um, nearest at [um $via_x] [um $via_y], [um $distance] um away"
        } else {
            say "$net_name vias from $lower up: none within $window um"
        }
    }
}

if {$out ne "stdout"} {
    close $out
}
