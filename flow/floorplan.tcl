source flow/settings.tcl
source flow/read_design.tcl

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width [expr {sqrt($core_area / $core_aspect_ratio)}]
    set core_width [expr {round($core_width / $outline_step_x) * $outline_step_x}]
    set core_height [expr {round($core_width * $core_aspect_ratio / $outline_step_y) * $outline_step_y}]
}

# A grade may give the margin per axis. By default both are core_margin.
set margin_x [expr {[info exists core_margin_x] ? $core_margin_x : $core_margin}]
set margin_y [expr {[info exists core_margin_y] ? $core_margin_y : $core_margin}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f %%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $track_script

# MACROS
source flow/macro_placement.tcl

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SPINE GAP ROWS
# The tap stage logs only its total of rows, so the rows that still cross the
# spine in each gap of the stack are counted here against the whole rows that
# the y halos leave there. A gap that keeps none has been cut away.
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_dbu [expr {round($macro_halo_y * $dbu)}]
set spine_boxes [lmap name $spine_rams {[$block findInst $name] getBBox}]
set spine_left [tcl::mathfunc::min {*}[lmap box $spine_boxes {$box xMin}]]
set spine_right [tcl::mathfunc::max {*}[lmap box $spine_boxes {$box xMax}]]
set stack_edges {}
foreach box $spine_boxes {
    lappend stack_edges [$box yMin] [$box yMax]
}
set stack_edges [concat [$core_box yMin] [lsort -integer -unique $stack_edges] [$core_box yMax]]
foreach {gap_y0 gap_y1} $stack_edges {
    set free_y0 [expr {$gap_y0 == [$core_box yMin] ? $gap_y0 : $gap_y0 + $halo_dbu}]
    set free_y1 [expr {$gap_y1 == [$core_box yMax] ? $gap_y1 : $gap_y1 - $halo_dbu}]
    set first [expr {int(ceil(double($free_y0 - [$core_box yMin]) / $row_height))}]
    set last [expr {int(floor(double($free_y1 - [$core_box yMin]) / $row_height))}]
    set left_rows [expr {max($last - $first, 0)}]
    set kept_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $gap_y0 && [$box yMax] <= $gap_y1
            && [$box xMin] <= $spine_left && [$box xMax] >= $spine_right} {
            incr kept_rows
        }
    }
    puts [format "tap cut: spine gap %.3f to %.3f um keeps %d of the %d rows that the halos leave" \
        [expr {double($gap_y0) / $dbu}] [expr {double($gap_y1) / $dbu}] $kept_rows $left_rows]
}

# PINS
source flow/pin_placement.tcl

write_db $results_dir/1_floorplan.odb
