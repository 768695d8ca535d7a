set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

set strap_width [dict get $core_strap_m5 width]
set strap_spacing [dict get $core_strap_m5 spacing]
set strap_pitch [dict get $core_strap_m5 pitch]
set strap_offset [dict get $core_strap_m5 offset]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# CORE PAIRS
set core_pairs {}
for {set left [expr {$core_x0 + $strap_offset}]} {$left + $pair_width <= $core_x1} \
        {set left [expr {$left + $strap_pitch}]} {
    lappend core_pairs [list $left [expr {$left + $pair_width}]]
}

# ROW ENDS
# A halo side is a row end where the rows just beyond it lie in the core and
# outside every other halo.
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend halos [list [expr {double([$box xMin]) / $dbu - $macro_halo_x}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu + $macro_halo_x}] [expr {double([$box yMax]) / $dbu}]]
}

proc in_halo {x y} {
    global halos
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set ends {}
foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach {edge side} [list $x0 west $x1 east] {
        set beyond [expr {$side eq "west" ? $edge - 0.01 : $edge + 0.01}]
        if {$beyond > $core_x0 && $beyond < $core_x1 && ![in_halo $beyond $y]} {
            lappend ends [list $edge $side]
        }
    }
}
set ends [lsort -unique $ends]

# PAIRS AT THE ENDS
set added {}
foreach end $ends {
    lassign $end edge side
    set fed 0
    foreach pair $core_pairs {
        lassign $pair left right
        set distance [expr {$side eq "west" ? $edge - $right : $left - $edge}]
        if {$distance >= 0 && $distance <= $row_end_reach} {
            set fed 1
        }
    }
    if {$fed} {
        puts [format "row ends: %s side of a halo at %.3f um fed by a core pair" $side $edge]
        continue
    }

    # A core pair that the new one would touch is moved past, since it
    # straddles the halo edge and is cut there.
    if {$side eq "west"} {
        set right [expr {$edge - $row_end_strap_gap}]
        foreach pair $core_pairs {
            if {[lindex $pair 0] < $right + $strap_spacing && [lindex $pair 1] > $right - $pair_width - $strap_spacing} {
                set right [expr {min($right, [lindex $pair 0] - $strap_spacing)}]
            }
        }
        set left [expr {$right - $pair_width}]
    } else {
        set left [expr {$edge + $row_end_strap_gap}]
        foreach pair $core_pairs {
            if {[lindex $pair 0] < $left + $pair_width + $strap_spacing && [lindex $pair 1] > $left - $strap_spacing} {
                set left [expr {max($left, [lindex $pair 1] + $strap_spacing)}]
            }
        }
    }
    set left [expr {round(($left - $core_x0) * 1000) / 1000.0}]
    add_pdn_stripe -grid core_grid -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $left -number_of_straps 1
    lappend added $left
    puts [format "row ends: %s side of a halo at %.3f um fed by a new pair at %.3f um" $side $edge \
        [expr {$core_x0 + $left}]]
}
puts "row ends: [llength $ends] halo sides, [llength $added] new M5 pairs"
