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

# PINS
source flow/pin_placement.tcl

write_db $results_dir/1_floorplan.odb
