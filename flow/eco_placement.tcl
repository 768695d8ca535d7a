# Every empty site of a finished layout holds fill. A new cell goes into the
# nearest stretch of fill in its own row or the rows around it, only the fill
# under it is taken out, and the gaps are filled again afterwards. No other
# cell moves.

proc is_fill {inst} {
    global filler_cells
    return [expr {[[$inst getMaster] getName] in $filler_cells}]
}

# Runs of touching fill cells, by row: {x_min x_max {fill ...}}, in DBU.
proc fill_stretches {} {
    global block
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} {
            set box [$inst getBBox]
            dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set stretches [dict create]
    dict for {y cells} $by_row {
        set runs {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x_min x_max inst
            if {[llength $runs] > 0 && [lindex $runs end 1] == $x_min} {
                lset runs end 1 $x_max
                lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
            } else {
                lappend runs [list $x_min $x_max [list $inst]]
            }
        }
        dict set stretches $y $runs
    }
    return $stretches
}

proc row_orientations {} {
    global block
    set orientations [dict create]
    foreach row [$block getRows] {
        dict set orientations [[$row getBBox] yMin] [$row getOrient]
    }
    return $orientations
}

# Places each cell at the nearest free place to its wanted point, {x y} in
# DBU, and takes out the fill that it covers. Returns the fill removed.
proc place_in_fill {wanted} {
    global block dbu
    set stretches [fill_stretches]
    set orientations [row_orientations]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set removed 0
    dict for {inst point} $wanted {
        lassign $point want_x want_y
        set width [[$inst getMaster] getWidth]
        set best {}
        dict for {y runs} $stretches {
            set dy [expr {abs($y + $row_height / 2 - $want_y)}]
            if {$best ne "" && $dy >= [lindex $best 0]} {
                continue
            }
            set index 0
            foreach run $runs {
                lassign $run x_min x_max
                if {$x_max - $x_min >= $width} {
                    set x [expr {min(max($want_x - $width / 2, $x_min), $x_max - $width)}]
                    set x [expr {$x_min + (($x - $x_min) / $site_width) * $site_width}]
                    set cost [expr {$dy + abs($x + $width / 2 - $want_x)}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $y $index $x]
                    }
                }
                incr index
            }
        }
        if {$best eq ""} {
            error "no room in the fill for [$inst getName]"
        }
        lassign $best cost y index x

        # Take out the fill under the cell and keep the two ends of the run.
        set runs [dict get $stretches $y]
        lassign [lindex $runs $index] x_min x_max fill
        set left {}
        set right {}
        foreach cell $fill {
            set box [$cell getBBox]
            if {[$box xMax] <= $x} {
                lappend left $cell
            } elseif {[$box xMin] >= $x + $width} {
                lappend right $cell
            } else {
                odb::dbInst_destroy $cell
                incr removed
            }
        }
        set pieces {}
        if {[llength $left] > 0} {
            lappend pieces [list $x_min [[[lindex $left end] getBBox] xMax] $left]
        }
        if {[llength $right] > 0} {
            lappend pieces [list [[[lindex $right 0] getBBox] xMin] $x_max $right]
        }
        dict set stretches $y [lreplace $runs $index $index {*}$pieces]

        $inst setOrient [dict get $orientations $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $removed
}

# Takes the wires off the nets that the change joined, and routes them again.
proc route_touched {nets drc_file antenna_file} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    route_and_check $drc_file $antenna_file
}
