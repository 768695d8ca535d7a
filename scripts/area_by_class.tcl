source flow/settings.tcl
source scripts/read_layout.tcl
set layout_file [env_or_default AREA_LAYOUT $results_dir/final.odb]
set report_file [env_or_default AREA_FILE ""]

read_layout $layout_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [expr {$report_file eq "" ? "stdout" : [open $report_file w]}]

proc area_of {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CLASSES
# The first rule that matches an instance names its class. The names are
# those that each flow stage gives its cells: the repair's hold, rebuffer,
# load_slew and remap cells, buffer_ports' input and output buffers, the
# tree builder's clkbuf cells, and the scan and spare stages' own names.
set rules {
    fill          master  {FILLER*}
    macro         block   {}
    tap           master  {TAPCELL*}
    spare         name    {spare_*}
    hold          name    {hold*}
    setup_buffer  name    {rebuffer*}
    slew_buffer   name    {load_slew*}
    port_buffer   regexp  {^(input|output)[0-9]+$}
    rebuilt_logic name    {remap*}
    tie           master  {TIE*}
    tree_buffer   regexp  {^(clkbuf_|clock_register_trunk$|sram_clock_buffer_)}
    scan_enable   name    {scan_enable_*}
    chain_buffer  name    {scan_out_buffer_*}
    clock_gate    master  {ICG*}
    scan_flop     master  {SDF*}
    logic         any     {}
}

# Plain twin of each scan flop, for the scan share of its area.
set plain_flops {}
foreach {plain scan} $scan_flop_map {
    foreach vt {L R SL} {
        dict set plain_flops ${scan}_ASAP7_75t_$vt [$db findMaster ${plain}_ASAP7_75t_$vt]
    }
}

set counts [dict create]
set areas [dict create]
foreach {class kind pattern} $rules {
    dict set counts $class 0
    dict set areas $class 0.0
}
foreach extra {sram_gate scan_share} {
    dict set counts $extra 0
    dict set areas $extra 0.0
}

foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    foreach {class kind pattern} $rules {
        switch $kind {
            master {set hit [string match $pattern $master_name]}
            block  {set hit [$master isBlock]}
            name   {set hit [string match $pattern $name]}
            regexp {set hit [regexp $pattern $name]}
            any    {set hit 1}
        }
        if {$hit} {
            break
        }
    }
    set area [area_of $master]
    if {$class eq "clock_gate" && $master_name eq $sram_clock_gate} {
        set class sram_gate
    }
    if {$class eq "scan_flop"} {
        if {![dict exists $plain_flops $master_name]} {
            error "scan flop $name ($master_name) has no plain twin in the scan map"
        }
        set plain_area [area_of [dict get $plain_flops $master_name]]
        dict incr counts scan_share
        dict set areas scan_share [expr {[dict get $areas scan_share] + $area - $plain_area}]
        set area $plain_area
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
}

# KEEP-OUTS
# Macros with their halos, clipped to the core, and the plan's keep-outs: the
# spine's halo span over the whole core height, since its channels are soft
# blocked, and every other macro with its halo.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]

proc clip {box} {
    global core_box
    lassign $box x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    return [list [expr {max($x0, $cx0)}] [expr {max($y0, $cy0)}] [expr {min($x1, $cx1)}] [expr {min($y1, $cy1)}]]
}

# Area of a union of boxes, on the grid of their own edges.
proc union_area {boxes} {
    global dbu
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set total 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return [expr {$total / $dbu / $dbu}]
}

set halo_boxes {}
set plan_boxes {}
set spine_x0 {}
set spine_x1 {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo_box [clip [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
    lappend halo_boxes $halo_box
    if {[regexp $lane_pattern [$inst getName]]} {
        lappend spine_x0 [lindex $halo_box 0]
        lappend spine_x1 [lindex $halo_box 2]
    } else {
        lappend plan_boxes $halo_box
    }
}
if {[llength $spine_x0] == 0} {
    error "no lane SRAMs found by $lane_pattern"
}
lappend plan_boxes [list [tcl::mathfunc::min {*}$spine_x0] [lindex $core_box 1] \
    [tcl::mathfunc::max {*}$spine_x1] [lindex $core_box 3]]

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ACROSS THE WIDTH
# Cells by the side of the spine's halo span that holds their centre, and the
# registers of each group of units, told by their names.
set spine_left [tcl::mathfunc::min {*}$spine_x0]
set spine_right [tcl::mathfunc::max {*}$spine_x1]
set groups {
    l5_l6   {^g_lane[^.]*\.u_lane\.(l5_(valid|element_end|close|close_class|range|count|group|estimate)\M|l6_|element_bits|element_open|last_fraction)}
    staging {^g_lane[^.]*\.u_lane\.u_staging\.}
    coder   {^g_lane[^.]*\.u_lane\.}
    shared  {^u_}
}
set side_area [dict create west 0.0 spine 0.0 east 0.0]
set side_registers [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {$center < $spine_left ? "west" : ($center >= $spine_right ? "east" : "spine")}]
    dict set side_area $side [expr {[dict get $side_area $side] + [area_of $master]}]
    if {![string match SDF* [$master getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {group pattern} $groups {
        if {[regexp $pattern $name]} {
            dict incr side_registers "$group $side"
            break
        }
    }
}
set halo_area [union_area $halo_boxes]
set plan_area [union_area $plan_boxes]

# REPORT
proc say {text} {
    global out
    puts $out $text
}

set cell_total 0.0
set cell_count 0
say "layout $layout_file"
say [format "%-14s %7s %10s" class cells um2]
dict for {class count} $counts {
    set area [dict get $areas $class]
    if {$class eq "scan_share"} {
        say [format "%-14s %7d %10.3f   (scan flops over their plain twins)" $class $count $area]
    } else {
        say [format "%-14s %7d %10.3f" $class $count $area]
    }
    if {$class ni {fill macro}} {
        set cell_total [expr {$cell_total + $area}]
        if {$class ne "scan_share"} {
            incr cell_count $count
        }
    }
}
set tap_area [dict get $areas tap]
say [format "standard cells without fill: %d cells, %.3f um2 (%.3f um2 without taps)" \
    $cell_count $cell_total [expr {$cell_total - $tap_area}]]
say [format "core %.3f x %.3f um, %.3f um2" [expr {double([$core dx]) / $dbu}] \
    [expr {double([$core dy]) / $dbu}] $core_area]
say [format "macros with halos %.3f um2, left %.3f um2, density %.2f %% (%.2f %% without taps)" \
    $halo_area [expr {$core_area - $halo_area}] [expr {100 * $cell_total / ($core_area - $halo_area)}] \
    [expr {100 * ($cell_total - $tap_area) / ($core_area - $halo_area)}]]
say [format "plan keep-outs %.3f um2, left %.3f um2, density %.2f %% (%.2f %% without taps)" \
    $plan_area [expr {$core_area - $plan_area}] [expr {100 * $cell_total / ($core_area - $plan_area)}] \
    [expr {100 * ($cell_total - $tap_area) / ($core_area - $plan_area)}]]

set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_height [expr {double([$core dy]) / $dbu}]
foreach {side x0 x1} [list west $core_x0 $spine_left spine $spine_left $spine_right east $spine_right $core_x1] {
    set width [expr {double($x1 - $x0) / $dbu}]
    set line [format "%-5s %7.3f um wide, cells %9.3f um2 (taps left out), registers" $side $width [dict get $side_area $side]]
    foreach {group pattern} $groups {
        set count [expr {[dict exists $side_registers "$group $side"] ? [dict get $side_registers "$group $side"] : 0}]
        append line " $group $count"
    }
    say $line
}

if {$out ne "stdout"} {
    close $out
}
