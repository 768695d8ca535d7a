source flow/settings.tcl
source scripts/read_layout.tcl
set def_file [env_or_default PLACED_DEF $results_dir/place.def]

# TARGETS
set target_utilization 0.53
set utilization_band 0.01
set target_aspect_ratio 1.5
set aspect_ratio_band 0.02
set spine_band 0.05
set top_signal_layer M7
set top_supply_layer M9
set chain_count 17
set pin_sides {
    clk west
    rst_n west
    bin_ west
    init_ west
    scale_ north
    cfg_clk south
    cfg_rst_n south
    cfg_ south
    scan_ south
}

# The compact derivative (release 2.0) has an outline of its own and is held
# to these targets only when FLOORPLAN_TARGETS=compact. Every 1.x layout
# keeps the full-size targets above.
set compact_utilization 0.58                ;# synthesized netlist and macros over the core
set compact_die {101.52 153.36}
set compact_die_area 15598.0              ;# um2, most
set compact_stack_pitch 36.72             ;# lane pairs stacked from the south

# The 1 GHz grade (release 2.1) is a drop-in for 2.0. FLOORPLAN_TARGETS=fast
# holds it to the compact targets and to 2.0's core, rows, halos and macro
# places, which are those of 2.0's final layout. Only its starting
# utilization is its own, since it comes from 2.1's synthesis at 1.000 ns.
set fast_utilization 0.585                  ;# synthesized netlist and macros over the core
set fast_core {0.864 2.16 100.656 151.2}    ;# um, x0 y0 x1 y1
set fast_rows {1076 761895}                 ;# rows and sites after the tap stage
set fast_halo {3.456 0.81}                  ;# um, x and y
set fast_macros {
    g_lane[0].u_lane.u_ram_low.u_macro   27.496 114.48 R0
    g_lane[0].u_lane.u_ram_high.u_macro  35.856 114.48 MY
    g_lane[1].u_lane.u_ram_low.u_macro   27.496 77.76  R0
    g_lane[1].u_lane.u_ram_high.u_macro  35.856 77.76  MY
    g_lane[2].u_lane.u_ram_low.u_macro   27.496 41.04  R0
    g_lane[2].u_lane.u_ram_high.u_macro  35.856 41.04  MY
    g_lane[3].u_lane.u_ram_low.u_macro   27.496 4.32   R0
    g_lane[3].u_lane.u_ram_high.u_macro  35.856 4.32   MY
    u_accumulate.u_sums.u_macro          92.296 86.4   R0
}

set target_set [env_or_default FLOORPLAN_TARGETS full]
if {$target_set ni {full compact fast}} {
    puts "FAIL  floorplan targets $target_set, expected full, compact or fast"
    exit 1
}
set compact [expr {$target_set in {compact fast}}]
set fast [expr {$target_set eq "fast"}]
if {$compact} {
    set target_utilization $compact_utilization
}
if {$fast} {
    set target_utilization $fast_utilization
}
set pin_reference [env_or_default PIN_ORDER_REFERENCE ""]

read_layout $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

proc layer_number {name} {
    return [string range $name 1 end]
}

# FLOW SETTINGS
# The compact core comes from the grade's core_size, so the utilization
# setting is not read by its floorplan.
if {!$compact} {
    check {$core_utilization == $target_utilization} "flow utilization setting $core_utilization"
} else {
    set stack_setting none
    if {[info exists sram_stack_pitch] && $sram_stack_pitch ne ""} {
        set stack_setting $sram_stack_pitch
    }
    check {[string is double -strict $stack_setting] && $stack_setting == $compact_stack_pitch} \
        "flow SRAM stack pitch setting $stack_setting"
}
check {$core_aspect_ratio == $target_aspect_ratio} "flow aspect ratio setting $core_aspect_ratio"
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
check {$signal_top eq $top_signal_layer} "signal layers $signal_layers"
check {[layer_number $clock_top] <= [layer_number $top_signal_layer]} "clock layers $clock_layers"
check {$supply_pin_layer eq $top_supply_layer} "supply pins on $supply_pin_layer"

# OUTLINE
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set aspect_ratio [expr {$core_height / $core_width}]
if {!$compact} {
    check {abs($aspect_ratio - $target_aspect_ratio) <= $aspect_ratio_band} \
        [format "core %.3f x %.3f um, height over width %.3f" $core_width $core_height $aspect_ratio]
}

# A grade with a fixed core is held to it exactly, whatever its netlist's area.
if {[info exists core_size]} {
    lassign $core_size fixed_width fixed_height
    check {abs($core_width - $fixed_width) < 0.0005 && abs($core_height - $fixed_height) < 0.0005} \
        [format "core equals the fixed %.3f x %.3f um of the grade" $fixed_width $fixed_height]
} elseif {$compact} {
    check 0 "core fixed by the grade's core_size setting"
}

# The compact die is held to its own size, area and aspect, and its core to
# the outline steps and to a margin per axis.
if {$compact} {
    set die [$block getDieArea]
    set die_x0 [microns [$die xMin]]
    set die_y0 [microns [$die yMin]]
    set die_x1 [microns [$die xMax]]
    set die_y1 [microns [$die yMax]]
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    lassign $compact_die target_die_width target_die_height
    check {abs($die_width - $target_die_width) < 0.0005 && abs($die_height - $target_die_height) < 0.0005} \
        [format "die %.3f x %.3f um, target %.3f x %.3f um" $die_width $die_height $target_die_width $target_die_height]
    set die_area [expr {$die_width * $die_height}]
    check {$die_area <= $compact_die_area} [format "die area %.1f um2, at most %.1f um2" $die_area $compact_die_area]
    set die_aspect_ratio [expr {$die_height / $die_width}]
    check {abs($die_aspect_ratio - $target_aspect_ratio) <= $aspect_ratio_band} \
        [format "die height over width %.3f, core %.3f x %.3f um" $die_aspect_ratio $core_width $core_height]

    set step_x [expr {round($outline_step_x * $dbu)}]
    set step_y [expr {round($outline_step_y * $dbu)}]
    check {[$core dx] % $step_x == 0 && [$core dy] % $step_y == 0} \
        [format "core on the %.3f um steps in x and %.3f um steps in y" $outline_step_x $outline_step_y]

    set margin_x [expr {[info exists core_margin_x] ? $core_margin_x : $core_margin}]
    set margin_y [expr {[info exists core_margin_y] ? $core_margin_y : $core_margin}]
    set margins [list [expr {$core_x0 - $die_x0}] [expr {$die_x1 - $core_x1}] \
        [expr {$core_y0 - $die_y0}] [expr {$die_y1 - $core_y1}]]
    set margin_faults 0
    foreach margin $margins target [list $margin_x $margin_x $margin_y $margin_y] {
        if {abs($margin - $target) >= 0.0005} {
            incr margin_faults
        }
    }
    check {$margin_faults == 0} [format "core margins %.3f and %.3f um west and east, %.3f and %.3f um south and north, target %.3f and %.3f um" \
        {*}$margins $margin_x $margin_y]
}

# 2.1's core, rows and halos are held to 2.0's figures, not to the grade's
# settings, so that a changed setting cannot move the drop-in.
if {$fast} {
    set core_faults 0
    foreach value [list $core_x0 $core_y0 $core_x1 $core_y1] target $fast_core {
        if {abs($value - $target) >= 0.0005} {
            incr core_faults
        }
    }
    check {$core_faults == 0} [format "core from %.3f, %.3f to %.3f, %.3f um, 2.0's from %.3f, %.3f to %.3f, %.3f um" \
        $core_x0 $core_y0 $core_x1 $core_y1 {*}$fast_core]

    set row_count 0
    set site_count 0
    foreach row [$block getRows] {
        incr row_count
        incr site_count [$row getSiteCount]
    }
    lassign $fast_rows target_rows target_sites
    check {$row_count == $target_rows && $site_count == $target_sites} \
        "$row_count rows with $site_count sites, 2.0 has $target_rows with $target_sites"

    lassign $fast_halo target_halo_x target_halo_y
    check {$macro_halo_x == $target_halo_x && $macro_halo_y == $target_halo_y} \
        "flow macro halos $macro_halo_x and $macro_halo_y um, 2.0's $target_halo_x and $target_halo_y um"
}

# The outline was sized from the synthesized netlist, before taps, scan
# twins and repair buffers, so that netlist's cell area is counted here.
set synthesized_area 0.0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell_name]} {
        set master [$db findMaster $cell_name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set synthesized_area [expr {$synthesized_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
}
close $netlist

set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set placed_area [expr {$placed_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($synthesized_area + $macro_area) / $core_area}]
check {abs($utilization - $target_utilization) <= $utilization_band} \
    [format "utilization of the synthesized netlist %.2f %%, band %g to %g %%" [expr {100 * $utilization}] \
        [expr {100 * ($target_utilization - $utilization_band)}] [expr {100 * ($target_utilization + $utilization_band)}]]
puts [format "info  placed utilization %.2f %%" [expr {100 * ($placed_area + $macro_area) / $core_area}]]

# MACROS
set band_height [expr {$core_height / $lane_count}]
set lane_rams [dict create]
set shared_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    if {[regexp $lane_pattern [$inst getName] -> lane]} {
        dict lappend lane_rams $lane $inst
    } else {
        lappend shared_rams $inst
    }
}
check {[dict size $lane_rams] == $lane_count && [llength $shared_rams] == 1} \
    "$lane_count lanes of SRAMs and one sums SRAM"

# Pins face the side of the macro that its read clock pin lies on.
proc pin_side {inst} {
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        return west
    }
    return east
}

set west_columns {}
set east_columns {}
dict for {lane rams} $lane_rams {
    set band_top [expr {$core_y1 - $lane * $band_height}]
    set band_bottom [expr {$band_top - $band_height}]
    check {[llength $rams] == 2} "lane $lane has two SRAMs"
    set west_ram ""
    set east_ram ""
    foreach inst $rams {
        set box [$inst getBBox]
        check {[microns [$box yMin]] >= $band_bottom && [microns [$box yMax]] <= $band_top} \
            "[$inst getName] inside band $lane"
        set west_name [string match $west_ram_pattern [$inst getName]]
        if {$west_name && [$inst getOrient] eq "R0" && [pin_side $inst] eq "west"} {
            set west_ram $inst
        } elseif {!$west_name && [$inst getOrient] eq "MY" && [pin_side $inst] eq "east"} {
            set east_ram $inst
        }
    }
    check {$west_ram ne "" && $east_ram ne ""} "lane $lane: $west_ram_pattern R0 with pins west, the other MY with pins east"
    if {$west_ram ne "" && $east_ram ne ""} {
        set joint [[$west_ram getBBox] xMax]
        check {$joint == [[$east_ram getBBox] xMin]} "lane $lane SRAMs back to back"
        lappend west_columns [[$west_ram getBBox] xMin]
        lappend east_columns [[$east_ram getBBox] xMin]
        set position [expr {([microns $joint] - $core_x0) / $core_width}]
        check {abs($position - $spine_position) <= $spine_band} \
            [format "lane %d spine at %.3f of the width" $lane $position]

        # Compact spine stacked from the south
        if {$compact && [string is double -strict $stack_setting]} {
            set west_bottom [expr {[microns [[$west_ram getBBox] yMin]] - $core_y0}]
            set east_bottom [expr {[microns [[$east_ram getBBox] yMin]] - $core_y0}]
            set level [expr {$lane_count - 1 - $lane}]
            set stack_y [expr {$core_y0 + $sram_stack_bottom + $level * $compact_stack_pitch}]
            set stack_bottom [expr {round($stack_y / $macro_grid_y) * $macro_grid_y - $core_y0}]
            check {abs($west_bottom - $stack_bottom) < 0.0005 && abs($east_bottom - $stack_bottom) < 0.0005} \
                [format "lane %d SRAMs at %.3f and %.3f um over the core edge, %.3f in the stack at %.2f um from the south" \
                    $lane $west_bottom $east_bottom $stack_bottom $compact_stack_pitch]
        }
    }
}
check {[llength [lsort -unique $west_columns]] == 1 && [llength [lsort -unique $east_columns]] == 1} \
    "spine SRAMs in two columns"

foreach inst $shared_rams {
    set box [$inst getBBox]
    check {[$inst getOrient] eq "R0" && [pin_side $inst] eq "west"} "sums SRAM R0 with pins west"
    check {[microns [$box xMin]] - $core_x0 > 0.7 * $core_width} "sums SRAM in the east strip"
    check {[microns [$box yMin]] >= $core_y0 + $core_height / 2} "sums SRAM above mid height"
}

# 2.0's macro places, by the lower left corner of each macro
if {$fast} {
    set macro_faults {}
    set placed_macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr placed_macros
        }
    }
    foreach {name x y orient} $fast_macros {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL"} {
            lappend macro_faults "$name missing"
            continue
        }
        set box [$inst getBBox]
        set here [format "%.3f %.3f %s" [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
        if {$here ne [format "%.3f %.3f %s" $x $y $orient]} {
            lappend macro_faults "$name at $here"
        }
    }
    set expected_macros [expr {[llength $fast_macros] / 4}]
    set matched_macros [expr {$expected_macros - [llength $macro_faults]}]
    check {$matched_macros == $expected_macros && $placed_macros == $expected_macros} \
        "$placed_macros macros, $matched_macros of $expected_macros at 2.0's places and orientations [lrange $macro_faults 0 4]"
}

# KEEP-OUTS
set row_hits 0
set cell_hits 0
foreach macro [concat [join [dict values $lane_rams]] $shared_rams] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - round($macro_halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($macro_halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($macro_halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            incr row_hits
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
            incr cell_hits
        }
    }
}
check {$row_hits == 0 && $cell_hits == 0} "keep-outs around the SRAMs: $row_hits rows and $cell_hits cells inside"

set channels 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr channels
    }
}
if {!$compact} {
    check {$channels >= $lane_count - 1} "$channels soft blockages in the spine channels"
} else {
    # The placement blocks only the gaps of the stack wider than one outline
    # step, so the blockages are counted against those gaps.
    set halo_y [expr {round($macro_halo_y * $dbu)}]
    set edges [list [$core yMin] [$core yMax]]
    foreach macro [join [dict values $lane_rams]] {
        lappend edges [expr {[[$macro getBBox] yMin] - $halo_y}] [expr {[[$macro getBBox] yMax] + $halo_y}]
    }
    set wide_gaps 0
    foreach {gap_bottom gap_top} [lsort -integer -unique $edges] {
        if {$gap_top - $gap_bottom > round($outline_step_y * $dbu)} {
            incr wide_gaps
        }
    }
    check {$channels == $wide_gaps} \
        [format "%d soft blockages in the spine channels, %d gaps wider than %.2f um" $channels $wide_gaps $outline_step_y]
}

set tap_columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        dict lappend tap_columns [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
}
set rows_without_taps 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tap_columns [$box yMin]]} {
        foreach x [dict get $tap_columns [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
            }
        }
    }
    if {!$found} {
        incr rows_without_taps
    }
}
check {$rows_without_taps == 0} "every row has a tap ($rows_without_taps without)"

# PINS
set die [$block getDieArea]
set wrong_side {}
set wrong_band {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    lappend high_pins $name
                }
            }
        }
        continue
    }
    set expected ""
    foreach {prefix side} $pin_sides {
        if {$name eq $prefix || ([string index $prefix end] eq "_" && [string match $prefix* $name])} {
            set expected $side
            break
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[layer_number $layer] > [layer_number $top_signal_layer]} {
        lappend high_pins $name
    }
    set side ""
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    }
    if {$side ne $expected} {
        lappend wrong_side "$name ($side)"
    }

    set lane -1
    regexp {^bin_lane_valid\[(\d+)\]$} $name -> lane
    if {[regexp {^bin_slot\[(\d+)\]$} $name -> bit]} {
        set lane [expr {$bit / 36}]
    }
    if {$lane >= 0} {
        set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
        set band_top [expr {$core_y1 - $lane * $band_height}]
        if {$y > $band_top || $y < $band_top - $band_height} {
            lappend wrong_band $name
        }
    }
}
check {[llength $wrong_side] == 0} "pin sides by prefix [lrange $wrong_side 0 9]"
check {[llength $wrong_band] == 0} "bin slot pins at their lane bands [lrange $wrong_band 0 9]"
check {[llength $high_pins] == 0} "signal pins up to $top_signal_layer, supply pins on $top_supply_layer [lrange [lsort -unique $high_pins] 0 9]"

# PIN ORDER
# The pins along each edge, in the order of their centres along it, are
# compared with a reference layout (DEF) or abstract (LEF). The compact
# derivative has no frozen pin table, so it must name a reference.
proc edge_of {box die} {
    lassign $box x0 y0 x1 y1
    lassign $die die_x0 die_y0 die_x1 die_y1
    if {$x0 == $die_x0} {
        return [list west [expr {$y0 + $y1}]]
    } elseif {$x1 == $die_x1} {
        return [list east [expr {$y0 + $y1}]]
    } elseif {$y0 == $die_y0} {
        return [list south [expr {$x0 + $x1}]]
    } elseif {$y1 == $die_y1} {
        return [list north [expr {$x0 + $x1}]]
    }
    return {}
}

# Returns the signal pins of a DEF as {name edge position} and a list of the
# pins that could not be read.
proc def_pins {path} {
    set orients {N {1 0 0 1} S {-1 0 0 -1} W {0 -1 1 0} E {0 1 -1 0}
                 FN {-1 0 0 1} FS {1 0 0 -1} FW {0 1 1 0} FE {0 -1 -1 0}}
    set handle [open $path]
    set die {}
    set declared -1
    set statements {}
    set statement ""
    set in_pins 0
    while {[gets $handle line] >= 0} {
        if {!$in_pins} {
            if {[regexp {^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;} $line -> x0 y0 x1 y1]} {
                set die [list $x0 $y0 $x1 $y1]
            } elseif {[regexp {^\s*PINS\s+(\d+)\s*;} $line -> declared]} {
                set in_pins 1
            }
            continue
        }
        if {[regexp {^\s*END\s+PINS} $line]} {
            set in_pins 0
            break
        }
        append statement " " $line
        if {[string first ";" $line] >= 0} {
            lappend statements $statement
            set statement ""
        }
    }
    close $handle
    if {[llength $die] == 0} {
        error "no rectangular DIEAREA"
    }
    if {$declared < 0 || $in_pins} {
        error "no complete PINS section"
    }
    if {[llength $statements] != $declared} {
        error "[llength $statements] pins where the PINS line declares $declared"
    }

    set pins {}
    set faults {}
    foreach statement $statements {
        if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
            lappend faults "unparsed [string range [string trim $statement] 0 40]"
            continue
        }
        set name [string map {\\ ""} $name]
        if {[regexp {\+\s*USE\s+(POWER|GROUND)} $statement] || [regexp {\+\s*SPECIAL\M} $statement]} {
            continue
        }
        set rectangle {LAYER\s+\S+(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)}
        set placement {(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)}
        if {![regexp $rectangle $statement -> rx0 ry0 rx1 ry1] || ![regexp $placement $statement -> px py orient]
                || ![dict exists $orients $orient]} {
            lappend faults "$name unplaced"
            continue
        }
        lassign [dict get $orients $orient] a b c d
        set xs [list [expr {$px + $a * $rx0 + $b * $ry0}] [expr {$px + $a * $rx1 + $b * $ry1}]]
        set ys [list [expr {$py + $c * $rx0 + $d * $ry0}] [expr {$py + $c * $rx1 + $d * $ry1}]]
        set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        set edge [edge_of $box $die]
        if {[llength $edge] == 0} {
            lappend faults "$name off the edges"
            continue
        }
        lappend pins [concat [list $name] $edge]
    }
    return [list $pins $faults]
}

# The same for the macro of this design in a LEF, in units of 0.1 nm.
proc lef_pins {path design} {
    set handle [open $path]
    set in_macro 0
    set found 0
    set size {}
    set origin {0 0}
    set pin ""
    set pins {}
    set faults {}
    set records {}
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {[^\s;]+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "MACRO"} {
            set in_macro [expr {[lindex $words 1] eq $design}]
            set found [expr {$found || $in_macro}]
        } elseif {!$in_macro} {
            continue
        } elseif {$keyword eq "SIZE" && $pin eq ""} {
            set size [list [expr {round([lindex $words 1] * 10000)}] [expr {round([lindex $words 3] * 10000)}]]
        } elseif {$keyword eq "ORIGIN" && $pin eq ""} {
            set origin [lrange $words 1 2]
        } elseif {$keyword eq "PIN"} {
            set pin [string map {\\ ""} [lindex $words 1]]
            set use SIGNAL
            set boxes {}
        } elseif {$keyword eq "USE" && $pin ne ""} {
            set use [lindex $words 1]
        } elseif {$keyword eq "RECT" && $pin ne ""} {
            if {[lindex $words 1] eq "MASK"} {
                set words [lreplace $words 1 2]
            }
            set box {}
            foreach value [lrange $words 1 4] {
                lappend box [expr {round($value * 10000)}]
            }
            lappend boxes $box
        } elseif {$keyword eq "END" && $pin ne "" && [string map {\\ ""} [lindex $words 1]] eq $pin} {
            lappend records [list $pin $use $boxes]
            set pin ""
        } elseif {$keyword eq "END" && [lindex $words 1] eq $design} {
            set in_macro 0
        }
    }
    close $handle
    if {!$found} {
        error "no MACRO $design"
    }
    if {[llength $size] != 2} {
        error "no SIZE for $design"
    }
    if {$origin ne {0 0} && $origin ne {0.0 0.0}} {
        error "ORIGIN $origin is not 0 0"
    }
    set die [concat {0 0} $size]
    foreach record $records {
        lassign $record name use boxes
        if {$use in {POWER GROUND}} {
            continue
        }
        if {[llength $boxes] == 0} {
            lappend faults "$name has no RECT"
            continue
        }
        set box [lindex $boxes 0]
        foreach other [lrange $boxes 1 end] {
            set box [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
                [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
        }
        set edge [edge_of $box $die]
        if {[llength $edge] == 0} {
            lappend faults "$name off the edges"
            continue
        }
        lappend pins [concat [list $name] $edge]
    }
    return [list $pins $faults]
}

proc edge_order {pins edge} {
    set along {}
    foreach pin [lsort -index 0 $pins] {
        if {[lindex $pin 1] eq $edge} {
            lappend along $pin
        }
    }
    set names {}
    foreach pin [lsort -integer -index 2 $along] {
        lappend names [lindex $pin 0]
    }
    return $names
}

if {$compact || $pin_reference ne ""} {
    set reference_pins {}
    set reference_faults {}
    if {$pin_reference eq ""} {
        set reference_faults [list "PIN_ORDER_REFERENCE not given"]
    } elseif {![file readable $pin_reference]} {
        set reference_faults [list "$pin_reference not readable"]
    } else {
        switch -- [string tolower [file extension $pin_reference]] {
            .def {set reader [list def_pins $pin_reference]}
            .lef {set reader [list lef_pins $pin_reference $design_name]}
            default {set reader ""}
        }
        if {$reader eq ""} {
            set reference_faults [list "$pin_reference is neither DEF nor LEF"]
        } elseif {[catch {{*}$reader} result]} {
            set reference_faults [list "$pin_reference: $result"]
        } else {
            lassign $result reference_pins reference_faults
            if {[llength $reference_pins] == 0} {
                lappend reference_faults "no signal pins in $pin_reference"
            }
        }
    }
    set summary "pin order reference [expr {$pin_reference eq "" ? "none" : $pin_reference}], [llength $reference_pins] signal pins"
    if {[llength $reference_faults] > 0} {
        append summary ", " [join [lrange $reference_faults 0 4] ", "]
    }
    check {[llength $reference_faults] == 0} $summary

    set design_pins {}
    set design_faults {}
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq ""} {
            lappend design_faults "[$bterm getName] unplaced"
            continue
        }
        set box [$bpin getBBox]
        set edge [edge_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $die_box]
        if {[llength $edge] == 0} {
            lappend design_faults "[$bterm getName] off the edges"
            continue
        }
        lappend design_pins [concat [list [$bterm getName]] $edge]
    }
    set summary "every signal pin on an edge"
    if {[llength $design_faults] > 0} {
        append summary ", " [join [lrange $design_faults 0 4] ", "]
    }
    check {[llength $design_faults] == 0} $summary

    set pin_edges {}
    foreach {prefix side} $pin_sides {
        lappend pin_edges $side
    }
    foreach edge {west north south east} {
        set here [edge_order $design_pins $edge]
        set there [edge_order $reference_pins $edge]
        set start [expr {$edge in {west east} ? "south" : "west"}]
        set summary "pin order on the $edge edge: [llength $here] pins, [llength $there] in the reference"
        if {$here eq $there && [llength $here] > 0} {
            check 1 $summary
        } elseif {[llength $here] == 0 && [llength $there] == 0} {
            set expected_empty [expr {$edge ni $pin_edges && [llength $reference_pins] > 0}]
            check {$expected_empty} "$summary, [expr {$expected_empty ? "none expected" : "an empty edge"}]"
        } else {
            set index 0
            while {[lindex $here $index] eq [lindex $there $index]} {
                incr index
            }
            set found [expr {$index < [llength $here] ? [lindex $here $index] : "no pin"}]
            set expected [expr {$index < [llength $there] ? [lindex $there $index] : "no pin"}]
            check 0 "$summary, pin [expr {$index + 1}] from the $start end is $found where the reference has $expected"
        }
    }
}

# SIGNAL WIRES
set high_wires 0
set def [open $def_file]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} $line] {
            if {[layer_number $layer] > [layer_number $top_signal_layer]} {
                incr high_wires
            }
        }
    }
}
close $def
check {$high_wires == 0} "no signal wire above $top_signal_layer ($high_wires)"

# SCAN CHAINS
# Repair can put the kit's clock inverters (CKINVDC) on the scan-enable
# tree, as it did at 1.000 ns, so they are followed like any inverter.
proc reached_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
            set output [[$iterm getInst] getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set pins [concat $pins [reached_pins [$output getNet]]]
            }
        } else {
            lappend pins $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend pins $bterm
    }
    return $pins
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver findITerm CLK]
        if {$source eq "NULL"} {
            set source [$driver findITerm A]
        }
        if {$source eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
    return ""
}

# Spare flops stay off the chains with SI and SE tied low, so they are
# counted apart from the scan flops. A falling-edge scan flop (SDFL) can sit
# in a chain as a lock-up stage, taking the chain bit on its data input with
# its scan pins tied low, so it adds no shift edge and is counted apart.
set scan_flops 0
set lockup_flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops [$inst getName]
    } elseif {[string match SDFL* $master_name]} {
        incr lockup_flops
    } else {
        incr scan_flops
    }
}

set on_chain [dict create]
set lockup_on_chain [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock [expr {$chain < $chain_count - 1 ? $scan_core_clock : $scan_config_clock}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set next_flop ""
        set lockup ""
        foreach pin [reached_pins $net] {
            if {[$pin getTypeName] eq "dbBTerm"} {
                if {[$pin getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$pin getMTerm] getName] eq "SI"} {
                set next_flop [$pin getInst]
            } elseif {[[$pin getMTerm] getName] eq "D"
                    && [string match SDFL* [[[$pin getInst] getMaster] getName]]} {
                set lockup [$pin getInst]
            }
        }
        if {!$ended && $next_flop eq "" && $lockup ne ""} {
            if {[dict exists $lockup_on_chain [$lockup getName]]} {
                lappend chain_faults "chain $chain meets [$lockup getName] again"
                break
            }
            dict set lockup_on_chain [$lockup getName] $chain
            set net [[$lockup findITerm QN] getNet]
            continue
        }
        if {$ended || $next_flop eq ""} {
            break
        }
        if {[dict exists $on_chain [$next_flop getName]]} {
            lappend chain_faults "chain $chain meets [$next_flop getName] again"
            break
        }
        dict set on_chain [$next_flop getName] $chain
        if {[clock_root [$next_flop findITerm CLK]] ne $clock} {
            lappend chain_faults "chain $chain holds [$next_flop getName] off $clock"
        }
        incr length
        set last $next_flop
        set net [[$next_flop findITerm QN] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [string match $synchronizer_first_stage [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}
set core_lengths [lsort -integer [lrange $lengths 0 end-1]]
check {[llength $chain_faults] == 0} "$chain_count chains from scan_in to scan_out [lrange $chain_faults 0 4]"
set chained_spares {}
foreach name $spare_flops {
    if {[dict exists $on_chain $name]} {
        lappend chained_spares $name
    }
}
set chained_flops [expr {[dict size $on_chain] - [llength $chained_spares]}]
check {$chained_flops == $scan_flops} "$chained_flops of $scan_flops scan flops on a chain"
check {[dict size $lockup_on_chain] == $lockup_flops} \
    "[dict size $lockup_on_chain] of $lockup_flops falling-edge flops in a chain as lock-up stages"
check {[llength $chained_spares] == 0} \
    "[llength $spare_flops] spare flops counted apart, [llength $chained_spares] on a chain [lrange $chained_spares 0 4]"
check {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1} "core chains balanced, lengths $lengths"

set enable_faults 0
set enable_pins [reached_pins [[$block findBTerm scan_en] getNet]]
set enabled [dict create]
foreach pin $enable_pins {
    if {[$pin getTypeName] eq "dbITerm"} {
        dict set enabled [[$pin getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
            && ![dict exists $enabled [$inst getName]]} {
        incr enable_faults
    }
}
check {$enable_faults == 0} "scan_en reaches every scan enable through buffers ($enable_faults missed)"

puts "$failures failed"
exit [expr {$failures > 0}]
