source flow/settings.tcl
set input_db $results_dir/5_scan_stitch.odb
source flow/read_design.tcl

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# CORE AND MACROS
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set halo_boxes {}
set spine_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    lappend halo_boxes [list [expr {$x0 - $macro_halo_x}] [expr {$y0 - $macro_halo_y}] \
        [expr {$x1 + $macro_halo_x}] [expr {$y1 + $macro_halo_y}]]
    if {[regexp $lane_pattern [$inst getName]]} {
        lappend spine_boxes [list $x0 $y0 $x1 $y1]
    }
}
if {[llength $spine_boxes] != 2 * $lane_count} {
    error "found [llength $spine_boxes] spine SRAMs, expected [expr {2 * $lane_count}]"
}
set spine_x0 [tcl::mathfunc::min {*}[lmap box $spine_boxes {lindex $box 0}]]
set spine_x1 [tcl::mathfunc::max {*}[lmap box $spine_boxes {lindex $box 2}]]

# ISLAND POINTS
# A grid over the standard-cell area on each side of the spine and its pin
# escape channels, then one point in each gap of the spine's stack: the two
# end strips and the channels between stacked SRAMs.
lassign $spare_grid_columns west_columns east_columns
set regions [list \
    $core_x0 [expr {$spine_x0 - $macro_halo_x}] $west_columns \
    [expr {$spine_x1 + $macro_halo_x}] $core_x1 $east_columns]
set grid_xs {}
foreach {x0 x1 columns} $regions {
    for {set column 0} {$column < $columns} {incr column} {
        lappend grid_xs [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
    }
}
set points {}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $spare_grid_rows}]
    set column 0
    foreach x $grid_xs {
        lappend points [list ${row}_$column $x $y]
        incr column
    }
}

# The gaps are counted from the placed pairs: the strip under the lowest,
# the strip over the highest and one between each two, wherever a gap holds
# two rows or more.
set stack_edges [list $core_y0]
foreach box [lsort -real -index 1 $spine_boxes] {
    lappend stack_edges [expr {[lindex $box 1] - $macro_halo_y}] [expr {[lindex $box 3] + $macro_halo_y}]
}
lappend stack_edges $core_y1
set stack_edges [lsort -real -unique $stack_edges]
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set joint 0
set gaps 0
foreach {gap_y0 gap_y1} $stack_edges {
    incr gaps
    if {$gap_y1 - $gap_y0 > 0.5} {
        lappend points [list ${joint}_spine $spine_x [expr {($gap_y0 + $gap_y1) / 2}]]
        incr joint
    }
}
if {$gaps != [llength $spine_boxes] / 2 + 1} {
    error "found $gaps gaps around [expr {[llength $spine_boxes] / 2}] stacked pairs, expected one more gap than pairs"
}
if {$joint == 0} {
    error "no gap in the spine's stack holds an island"
}

# A spine point with no row under it means that the tap stage has cut its
# gap's rows away. Stop here, since the nearest free span would then run on
# past the end of a row beside the spine and the island would be put off it.
foreach point $points {
    lassign $point island x y
    if {![string match *_spine $island]} {
        continue
    }
    set held 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box xMin]] <= $x && $x <= [microns [$box xMax]]
            && [microns [$box yMin]] <= $y && $y <= [microns [$box yMax]]} {
            set held 1
            break
        }
    }
    if {!$held} {
        error [format "spare island %s: no row holds its point %.3f %.3f um in the spine gap" $island $x $y]
    }
}
puts "spine gaps: $joint of $gaps hold an island"

# ISLAND CONTENTS
# The ties sit in the middle of the island, so every tied input is a short
# wire away.
set island_cells {}
foreach {name master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend island_cells $name$index $master
    }
}
set tie_at [expr {[llength $island_cells] / 4 * 2}]
foreach {name master} $spare_ties {
    set island_cells [linsert $island_cells $tie_at ${name}0 $master]
    incr tie_at 2
}
set island_width 0
foreach {name master} $island_cells {
    incr island_width [[$db findMaster $master] getWidth]
}
set island_width [microns $island_width]

# FREE SITES
# A row's free spans leave out fixed cells (taps and end caps), the macro
# halos, which hold the pin escape channels, and islands already placed.
# Rows that share a height share the blocked spans, kept by the row's bottom.
proc block_area {x0 y0 x1 y1} {
    global blocked row_bottom row_height dbu
    set first [expr {int(floor(($y0 * $dbu - $row_bottom) / $row_height))}]
    set last [expr {int(ceil(($y1 * $dbu - $row_bottom) / $row_height))}]
    for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
        set bottom [expr {$row_bottom + $index * $row_height}]
        if {$y0 * $dbu < $bottom + $row_height - 1 && $y1 * $dbu > $bottom + 1} {
            dict lappend blocked $bottom [list $x0 $x1]
        }
    }
}

proc free_spans {row} {
    global blocked
    set box [$row getBBox]
    set start [microns [$box xMin]]
    set spans {}
    set row_blocks [expr {[dict exists $blocked [$box yMin]] ? [dict get $blocked [$box yMin]] : {}}]
    foreach span [lsort -real -index 0 $row_blocks] {
        lassign $span x0 x1
        if {$x0 > $start} {
            lappend spans [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
    }
    if {[microns [$box xMax]] > $start} {
        lappend spans [list $start [microns [$box xMax]]]
    }
    return $spans
}

set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set row_bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set blocked [dict create]
foreach box $halo_boxes {
    block_area {*}$box
}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        block_area [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }
}

# Nearest spot to a point: the island's centre against the point, Manhattan,
# in one row, on the site grid. Rows are tried from the nearest out.
proc nearest_spot {x y width} {
    global block
    set rows [lsort -real -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}] $row
    }]]
    set best {}
    foreach entry $rows {
        lassign $entry dy row
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        set origin [microns [[$row getBBox] xMin]]
        set site [microns [[$row getSite] getWidth]]
        foreach span [free_spans $row] {
            lassign $span x0 x1
            set first [expr {int(ceil(($x0 - $origin) / $site - 1e-6))}]
            set last [expr {int(floor(($x1 - $width - $origin) / $site + 1e-6))}]
            if {$last < $first} {
                continue
            }
            set wanted [expr {round(($x - $width / 2 - $origin) / $site)}]
            set left [expr {$origin + min(max($wanted, $first), $last) * $site}]
            set distance [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $left]
            }
        }
    }
    if {$best eq ""} {
        error "no free span of $width um in any row"
    }
    return $best
}

# CLOCKS
# The register port's flops are nearest the centre of its cfg_ pins.
proc pin_center {pattern} {
    global block
    set count 0
    set x 0.0
    set y 0.0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            set x [expr {$x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            set y [expr {$y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no pin matches $pattern"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

lassign $clock_ports core_clock config_clock
set clock_nets [dict create]
foreach clock $clock_ports {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $clock has no net"
    }
    dict set clock_nets $clock [$bterm getNet]
}
lassign [pin_center {cfg_[a-z]*}] port_x port_y
set by_port [lsort -real -index 1 [lmap point $points {
    list [lindex $point 0] [expr {abs([lindex $point 1] - $port_x) + abs([lindex $point 2] - $port_y)}]
}]]
set config_islands [lmap entry [lrange $by_port 0 [expr {$spare_config_islands - 1}]] {lindex $entry 0}]

# ISLANDS
set spares {}
set ties {}
set tie_nets {}
set list_lines [list [join {instance cell island x_um y_um orient clock} " "]]
foreach point $points {
    lassign $point island x y
    lassign [nearest_spot $x $y $island_width] distance row left
    set orient [$row getOrient]
    set row_y [[$row getBBox] yMin]
    set left_dbu [expr {round($left * $dbu)}]

    # The free spans of one height run across every row piece at that height,
    # so the island may stand on another piece than the row found. It must
    # still lie wholly on one of them.
    set right_dbu [expr {$left_dbu + round($island_width * $dbu)}]
    set held 0
    foreach other [$block getRows] {
        set box [$other getBBox]
        if {[$box yMin] == $row_y && [$box xMin] <= $left_dbu && $right_dbu <= [$box xMax]} {
            set held 1
            break
        }
    }
    if {!$held} {
        error [format "spare island %s: no row holds its box %.3f to %.3f um at %.3f um" \
            $island $left [microns $right_dbu] [microns $row_y]]
    }

    set tie_net [odb::dbNet_create $block spare_${island}_tie_low]
    lappend tie_nets $tie_net
    set position $left_dbu
    foreach {name master_name} $island_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${island}_$name]
        $inst setOrient $orient
        $inst setLocation $position $row_y
        $inst setPlacementStatus FIRM
        incr position [$master getWidth]

        set clock -
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$name eq "tielo0"} {
                    $iterm connect $tie_net
                }
            } elseif {[$mterm getName] eq "CLK"} {
                set clock [expr {$name eq "flop1" && $island in $config_islands ? $config_clock : $core_clock}]
                $iterm connect [dict get $clock_nets $clock]
            } else {
                $iterm connect $tie_net
            }
        }
        if {[string match tie* $name]} {
            lappend ties $inst
        } else {
            lappend spares $inst
        }
        lappend list_lines [format "%s %s %s %.3f %.3f %s %s" [$inst getName] $master_name $island \
            [microns [expr {$position - [$master getWidth]}]] [microns $row_y] $orient $clock]
    }
    block_area $left [microns $row_y] [expr {$left + $island_width}] [microns [[$row getBBox] yMax]]
    puts [format "spare island %-8s at %.3f %.3f, %.2f um from its point %.2f %.2f%s" $island \
        $left [microns $row_y] $distance $x $y [expr {$island in $config_islands ? ", one flop on $config_clock" : ""}]]
}

# SUPPLIES BEFORE DONT_TOUCH
# A dont_touch instance can no longer be connected, so the supplies are
# joined first. The flops stay free, since the tree builder stops on a
# dont_touch sink.
global_connect
check_supply_pins

foreach inst [concat $spares $ties] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

set list_file [open $spare_list_file w]
puts $list_file [join $list_lines \n]
close $list_file
puts "spare cells: [llength $points] islands, [llength $spares] spares and [llength $ties] ties, [expr {[llength $points] * $island_width}] um of row"

write_db $results_dir/5_spares.odb
