proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# FIND SRAMS
set lane_rams [dict create]
set shared_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    if {[regexp $lane_pattern $name -> lane]} {
        dict lappend lane_rams $lane $name
    } else {
        lappend shared_rams $name
    }
}
if {[dict size $lane_rams] != $lane_count || [llength $shared_rams] != 1} {
    error "expected $lane_count lanes of two SRAMs and one sums SRAM, found lanes {$lane_rams} and {$shared_rams}"
}
dict for {lane names} $lane_rams {
    if {[llength $names] != 2} {
        error "lane $lane has [llength $names] SRAMs: $names"
    }
}

set master [$db findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# SPINE
# Lane 0 is the north band. Each pair sits at the middle of its band, or,
# where the grade gives a stack pitch, the pairs are stacked from the south
# on that pitch and the gaps between them are left to wires and taps. The SRAM of a lane's pair that matches the west
# pattern takes the west column, pins west toward the coder. The other is
# mirrored so that its pins face east toward the staging logic.
set band_height [expr {$core_height / $lane_count}]
set spine_x [snap [expr {$core_x0 + $spine_position * $core_width}] $macro_grid_x]
set spine_rams {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set rams [dict get $lane_rams $lane]
    set west_ram [lsearch -inline $rams $west_ram_pattern]
    set east_ram [lsearch -inline -not $rams $west_ram_pattern]
    if {$west_ram eq "" || $east_ram eq ""} {
        error "lane $lane SRAMs $rams do not split by $west_ram_pattern"
    }
    if {$sram_stack_pitch eq ""} {
        set band_top [expr {$core_y1 - $lane * $band_height}]
        set y [snap [expr {$band_top - ($band_height + $macro_height) / 2}] $macro_grid_y]
    } else {
        set level [expr {$lane_count - 1 - $lane}]
        set y [snap [expr {$core_y0 + $sram_stack_bottom + $level * $sram_stack_pitch}] $macro_grid_y]
    }
    place_macro -macro_name $west_ram -location [list [expr {$spine_x - $macro_width}] $y] \
        -orientation R0 -exact
    place_macro -macro_name $east_ram -location [list $spine_x $y] -orientation MY -exact
    lappend spine_rams $west_ram $east_ram
}

# SUMS SRAM
# Flush with the east core edge so that no short row piece is left beside it.
set sums_ram [lindex $shared_rams 0]
set y [snap [expr {$core_y0 + $sums_ram_bottom * $core_height}] $macro_grid_y]
place_macro -macro_name $sums_ram -location [list [expr {$core_x1 - $macro_width}] $y] \
    -orientation R0 -exact

# MACRO LEGALITY
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] leaves the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macro [$inst getName] overlaps $other"
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SPINE CHANNELS
# Paths that cross the spine run through the gaps between its SRAMs. Soft
# blockages keep global placement out of them, and the taps and later
# buffers may still stand there.
set channel_x0 [expr {$spine_x - $macro_width - $macro_halo_x}]
set channel_x1 [expr {$spine_x + $macro_width + $macro_halo_x}]
set edges [list $core_y0]
foreach name $spine_rams {
    set box [[$block findInst $name] getBBox]
    lappend edges [expr {double([$box yMin]) / $dbu - $macro_halo_y}] \
        [expr {double([$box yMax]) / $dbu + $macro_halo_y}]
}
lappend edges $core_y1
set edges [lsort -real -unique $edges]
foreach {gap_bottom gap_top} $edges {
    if {$gap_top - $gap_bottom > $outline_step_y} {
        create_blockage -region [list $channel_x0 $gap_bottom $channel_x1 $gap_top] -soft
    }
}
