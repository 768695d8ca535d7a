source flow/settings.tcl
source scripts/read_layout.tcl
if {![info exists spare_cells]} {
    error "no spare cells in the settings of grade '$grade_settings'"
}
set layout_file [env_or_default SPARE_LAYOUT $results_dir/final.odb]
set list_path [env_or_default SPARE_LIST $spare_list_file]
set chain_path [env_or_default SCAN_CHAINS $scan_chain_file]
set used_path [env_or_default SPARE_USED ""]

read_layout $layout_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts [string trimright "ok    $message"]
    } else {
        puts [string trimright "FAIL  $message"]
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc first {items} {
    return [join [lrange $items 0 4] ", "]
}

# PLANNED ISLANDS
set cell_masters [dict create]
set cell_counts [dict create]
foreach {name master count} $spare_cells {
    dict set cell_masters $name $master
    dict set cell_counts $name $count
}
foreach {name master} $spare_ties {
    dict set cell_masters $name $master
    dict set cell_counts $name 1
}
set cell_names [dict keys $cell_counts]
set island_size [tcl::mathop::+ {*}[dict values $cell_counts]]

set grid_columns [tcl::mathop::+ {*}$spare_grid_columns]

# One spine island in each gap of the stack that holds two rows or more,
# counted from the layout's macros: the strips under and over the stack and
# the channels between stacked pairs.
set stack_edges [list [microns [[$block getCoreArea] yMin]] [microns [[$block getCoreArea] yMax]]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [regexp $lane_pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend stack_edges [expr {[microns [$box yMin]] - $macro_halo_y}] [expr {[microns [$box yMax]] + $macro_halo_y}]
    }
}
set spine_islands 0
foreach {gap_y0 gap_y1} [lsort -real -unique $stack_edges] {
    if {$gap_y1 - $gap_y0 > 0.5} {
        incr spine_islands
    }
}
set islands {}
for {set row 0} {$row < $spare_grid_rows} {incr row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        lappend islands ${row}_$column
    }
}
for {set row 0} {$row < $spine_islands} {incr row} {
    lappend islands ${row}_spine
}

# SPARES IN THE LAYOUT
proc found {island cell} {
    global census
    if {[dict exists $census $island $cell]} {
        return [dict get $census $island $cell]
    }
    return 0
}

set census [dict create]
set spare_insts [dict create]
set island_boxes [dict create]
set strays {}
set wrong_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_([0-9]+_(?:[0-9]+|spine))_([a-z]+)([0-9]+)$} $name -> island cell index]
            || $island ni $islands || ![dict exists $cell_counts $cell]} {
        lappend strays $name
        continue
    }
    if {[[$inst getMaster] getName] ne [dict get $cell_masters $cell]} {
        lappend wrong_cells "$name ([[$inst getMaster] getName])"
    }
    dict set census $island $cell [expr {[found $island $cell] + 1}]
    dict set spare_insts $name [list $inst $island $cell]

    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $island_boxes $island]} {
        lassign [dict get $island_boxes $island] x0 y0 x1 y1
        set edges [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                        [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
    }
    dict set island_boxes $island $edges
}

# CENSUS BY ISLAND AND CELL
set header [format "info  %-10s" cell]
set planned [format "info  %-10s" "an island"]
set totals [format "info  %-10s" found]
set expected [format "info  %-10s" expected]
foreach cell $cell_names {
    set total 0
    foreach island $islands {
        incr total [found $island $cell]
    }
    append header [format " %5s" $cell]
    append planned [format " %5d" [dict get $cell_counts $cell]]
    append totals [format " %5d" $total]
    append expected [format " %5d" [expr {[llength $islands] * [dict get $cell_counts $cell]}]]
}
puts $header
puts $planned
puts $expected
puts $totals

set differing {}
foreach island $islands {
    set line [format "info  %-10s" $island]
    set differs 0
    foreach cell $cell_names {
        append line [format " %5d" [found $island $cell]]
        if {[found $island $cell] != [dict get $cell_counts $cell]} {
            set differs 1
        }
    }
    if {$differs} {
        puts $line
        lappend differing $island
    }
}

puts "info  cells by island, north row first, grid columns west to east, then the spine"
for {set row [expr {$spare_grid_rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "info  row %-6d" $row]
    for {set column 0} {$column < $grid_columns} {incr column} {
        append line [format " %5d" [tcl::mathop::+ 0 {*}[lmap cell $cell_names {found ${row}_$column $cell}]]]
    }
    if {$row < $spine_islands} {
        append line [format " %5d" [tcl::mathop::+ 0 {*}[lmap cell $cell_names {found ${row}_spine $cell}]]]
    } else {
        append line [format " %5s" -]
    }
    puts $line
}

check {[llength $differing] == 0} [format "%d islands (%d on the %d by %d grid, %d at the spine) of %d cells: %d differ %s" \
    [llength $islands] [expr {$grid_columns * $spare_grid_rows}] $grid_columns $spare_grid_rows $spine_islands \
    $island_size [llength $differing] [first $differing]]
check {[llength $wrong_cells] == 0} "spares of the planned cells [first $wrong_cells]"
check {[llength $strays] == 0} "no spare outside the naming of the islands [first $strays]"

# SPARE LIST
set listed [dict create]
set list_faults {}
if {[file readable $list_path]} {
    set list_file [open $list_path]
    gets $list_file
    while {[gets $list_file line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 7} {
            lappend list_faults "line '$line'"
            continue
        }
        dict set listed [lindex $line 0] [lrange $line 1 end]
    }
    close $list_file
} else {
    lappend list_faults "cannot read $list_path"
}
check {[llength $list_faults] == 0 && [dict size $listed] > 0} "spare list with [dict size $listed] cells [first $list_faults]"

set missing {}
set changed_cells {}
set moved {}
set loose {}
dict for {name entry} $listed {
    lassign $entry cell island x y orient clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    if {[[$inst getMaster] getName] ne $cell} {
        lappend changed_cells "$name ([[$inst getMaster] getName])"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || [$inst getOrient] ne $orient} {
        lappend moved [format "%s (%.3f %.3f %s)" $name [microns $inst_x] [microns $inst_y] [$inst getOrient]]
    }
    if {![$inst isFixed]} {
        lappend loose "$name ([$inst getPlacementStatus])"
    }
}
set unlisted {}
foreach name [dict keys $spare_insts] {
    if {![dict exists $listed $name]} {
        lappend unlisted $name
    }
}
check {[llength $missing] == 0} "[expr {[dict size $listed] - [llength $missing]}] of [dict size $listed] listed spares present [first $missing]"
check {[llength $changed_cells] == 0} "listed spares keep their cells [first $changed_cells]"
check {[llength $moved] == 0} "listed spares keep their location and orientation ([llength $moved] moved) [first $moved]"
check {[llength $loose] == 0} "listed spares FIXED ([llength $loose] not) [first $loose]"
check {[llength $unlisted] == 0} "every spare in the layout listed [first $unlisted]"

# USED SPARES
# A metal-only ECO lists the spares and ties that it connected, one a line
# after the header "instance cell island use". Without the list every spare
# and tie is held to the base's rules.
set used [dict create]
if {$used_path ne ""} {
    set used_faults {}
    if {[file readable $used_path]} {
        set used_file [open $used_path]
        set used_header [regexp -all -inline {\S+} [gets $used_file]]
        if {$used_header ne {instance cell island use}} {
            lappend used_faults "header '$used_header'"
        }
        while {[gets $used_file line] >= 0} {
            set fields [regexp -all -inline {\S+} $line]
            if {[llength $fields] == 0} {
                continue
            }
            lassign $fields name cell island use
            if {[llength $fields] != 4} {
                lappend used_faults "line '$line'"
            } elseif {[dict exists $used $name]} {
                lappend used_faults "$name twice"
            } elseif {![dict exists $listed $name]} {
                lappend used_faults "$name not in the spare list"
            } elseif {[lrange [dict get $listed $name] 0 1] ne [list $cell $island]} {
                lappend used_faults "$name listed as $cell $island, spare list [lrange [dict get $listed $name] 0 1]"
            } elseif {![regexp {^[a-z][a-z0-9_]*$} $use]} {
                lappend used_faults "$name use '$use'"
            } else {
                dict set used $name $use
            }
        }
        close $used_file
    } else {
        lappend used_faults "cannot read $used_path"
    }
    set used_ties 0
    foreach name [dict keys $used] {
        if {[regexp {_([a-z]+)[0-9]+$} $name -> cell] && [dict exists $spare_ties $cell]} {
            incr used_ties
        }
    }
    check {[llength $used_faults] == 0} [format "used-spare list with %d spares and %d ties %s" \
        [expr {[dict size $used] - $used_ties}] $used_ties [first $used_faults]]
}

# TIES AND OUTPUTS
# Flop clock pins are left to the next section.
proc drivers {net} {
    set sources {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "INOUT"} {
            lappend sources [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sources [$bterm getName]
    }
    return $sources
}

proc loads {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return [expr {$sinks + [llength [$net getBTerms]]}]
}

set tied_inputs 0
set untied {}
set loaded {}
set tie_pins [dict create]
foreach {tie master} $spare_ties {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set tie_pins $tie [$mterm getName]
        }
    }
}
lassign [dict keys $tie_pins] low_tie
dict for {name entry} $spare_insts {
    lassign $entry inst island cell
    if {[dict exists $used $name]} {
        continue
    }
    set tie_source spare_${island}_${low_tie}0/[dict get $tie_pins $low_tie]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$cell ne $low_tie && $net ne "NULL" && [loads $net] > 0} {
                lappend loaded "$pin ([$net getName])"
            }
        } elseif {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            incr tied_inputs
            if {$net eq "NULL"} {
                lappend untied "$pin open"
            } elseif {[drivers $net] ne [list $tie_source]} {
                lappend untied "$pin on [$net getName] from [first [drivers $net]]"
            }
        }
    }
}
set scope [expr {$used_path eq "" ? "" : "unused "}]
check {[llength $untied] == 0} "${scope}spare inputs driven only by their own island's tie low: $tied_inputs inputs, [llength $untied] not [first $untied]"
check {[llength $loaded] == 0} "no ${scope}spare or tie high output loaded [first $loaded]"

# USED SPARE CONNECTIONS
# A used spare drives a load, and each of its inputs is on a logic net, on a
# used spare or tie, or still on its own island's tie low. A used tie loads
# used spares alone, and a tie low that is not listed loads only its own
# island's spares.
if {$used_path ne ""} {
    proc owner {pin} {
        set slash [string last / $pin]
        if {$slash < 0} {
            return ""
        }
        return [string range $pin 0 [expr {$slash - 1}]]
    }

    set odb_input [expr {[file extension $layout_file] eq ".odb"}]
    set touch_faults {}
    set output_faults {}
    set input_faults {}
    set tie_faults {}
    set low_faults {}
    set used_spares 0
    set logic_inputs 0
    set still_tied 0
    set low_ties 0
    dict for {name entry} $spare_insts {
        lassign $entry inst island cell
        set is_used [dict exists $used $name]
        set sig_types [lmap iterm [$inst getITerms] {[$iterm getMTerm] getSigType}]
        set kept [expr {!$is_used && "CLOCK" ni $sig_types}]
        if {$odb_input && [$inst isDoNotTouch] != $kept} {
            lappend touch_faults "$name [expr {[$inst isDoNotTouch] ? "set" : "clear"}]"
        }

        # Ties
        if {[dict exists $tie_pins $cell]} {
            if {!$is_used && $cell ne $low_tie} {
                continue
            }
            if {!$is_used} {
                incr low_ties
            }
            set pin $name/[dict get $tie_pins $cell]
            set net [[$inst findITerm [dict get $tie_pins $cell]] getNet]
            set foreign {}
            set used_loads 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [[$iterm getInst] getName]
                    set own [expr {[dict exists $spare_insts $load] && [lindex [dict get $spare_insts $load] 1] eq $island}]
                    if {[dict exists $used $load]} {
                        incr used_loads
                        set allowed [expr {$is_used || $own}]
                    } else {
                        set allowed [expr {$cell eq $low_tie && $own}]
                    }
                    if {!$allowed} {
                        lappend foreign $load/[[$iterm getMTerm] getName]
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend foreign [$bterm getName]
                }
            }
            set more [expr {[llength $foreign] > 1 ? " and [expr {[llength $foreign] - 1}] more" : ""}]
            if {[llength $foreign] > 0} {
                set fault "$pin loads [lindex $foreign 0]$more"
                if {$is_used} {
                    lappend tie_faults $fault
                } else {
                    lappend low_faults $fault
                }
            } elseif {$is_used && $used_loads == 0} {
                lappend tie_faults "$pin loads no used spare"
            }
            continue
        }

        # Spares
        if {!$is_used} {
            continue
        }
        incr used_spares
        set tie_source spare_${island}_${low_tie}0/[dict get $tie_pins $low_tie]
        set driving 0
        set open_outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            set pin $name/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} {
                    lappend open_outputs "$pin open"
                } elseif {[drivers $net] ne [list $pin]} {
                    lappend output_faults "$pin on [$net getName] with [first [drivers $net]]"
                } elseif {[loads $net] == 0} {
                    lappend output_faults "$pin on [$net getName] without a load"
                } else {
                    incr driving
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend input_faults "$pin open"
                continue
            }
            set sources [drivers $net]
            set source_inst [owner [lindex $sources 0]]
            if {[llength $sources] != 1} {
                lappend input_faults "$pin on [$net getName] with [llength $sources] drivers"
            } elseif {$sources eq [list $tie_source]} {
                incr still_tied
            } elseif {[dict exists $spare_insts $source_inst] && ![dict exists $used $source_inst]} {
                lappend input_faults "$pin from [lindex $sources 0]"
            } else {
                incr logic_inputs
            }
        }
        if {$driving == 0} {
            lappend output_faults {*}$open_outputs
        }
    }

    set touch_text [expr {$odb_input ? "[llength $touch_faults] differ [first $touch_faults]" : "unknown, a DEF keeps no dont_touch"}]
    check {$odb_input && [llength $touch_faults] == 0} \
        "dont_touch cleared on the used cells and the flops, kept on every other spare and tie: $touch_text"
    check {[llength $output_faults] == 0} "used spare outputs drive a load: $used_spares spares,\
 [llength $output_faults] outputs not [first $output_faults]"
    check {[llength $input_faults] == 0} "used spare inputs on a logic net, a used spare or tie, or their own island's tie low:\
 $logic_inputs connected, $still_tied still tied, [llength $input_faults] not [first $input_faults]"
    check {[llength $tie_faults] == 0} "used ties load only used spares: $used_ties ties, [llength $tie_faults] not [first $tie_faults]"
    check {[llength $low_faults] == 0} "unused tie lows load only their own island's spares: $low_ties ties,\
 [llength $low_faults] not [first $low_faults]"
}

# CLOCKS
# A spare flop's clock pin must reach its port through buffers, inverters and
# clock gates alone.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^ICG} $master_name]} {
            set source [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set source [$inst findITerm A]
        } else {
            return "[$inst getName] ($master_name)"
        }
        set net [$source getNet]
    }
    return "no port"
}

lassign $clock_ports core_clock config_clock
set clock_counts [dict create $core_clock 0 $config_clock 0]
set clock_faults {}
set flop_insts {}
dict for {name entry} $spare_insts {
    lassign $entry inst island cell
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq ""} {
        continue
    }
    lappend flop_insts $inst
    set root [clock_root $clock_pin]
    set wanted [expr {[dict exists $listed $name] ? [lindex [dict get $listed $name] 5] : "nothing"}]
    if {$root ne $wanted} {
        lappend clock_faults "$name on $root, listed $wanted"
    } else {
        dict incr clock_counts $root
    }
}
set config_flops [dict get $clock_counts $config_clock]
check {[llength $clock_faults] == 0 && $config_flops == $spare_config_islands} \
    "spare flops on their listed clocks: [dict get $clock_counts $core_clock] on $core_clock, $config_flops on $config_clock ($spare_config_islands planned) [first $clock_faults]"

# SCAN
set chained {}
set chain_flops 0
set chain_faults {}
if {![file readable $chain_path]} {
    lappend chain_faults "cannot read $chain_path"
} else {
    set chain_file [open $chain_path]
    while {[gets $chain_file line] >= 0} {
        if {[llength $line] >= 4} {
            incr chain_flops
            if {[string match spare_* [lindex $line 3]]} {
                lappend chained [lindex $line 3]
            }
        }
    }
    close $chain_file
}
set untied_scan {}
foreach inst $flop_insts {
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"
                || ![string match "spare_*_${low_tie}0/*" [drivers [$iterm getNet]]]} {
            lappend untied_scan [$inst getName]/$pin
        }
    }
}
check {$chain_flops > 0 && [llength $chained] == 0 && [llength $untied_scan] == 0} \
    "no spare flop on a scan chain: $chain_flops chain flops listed, [llength $chained] of them spares,\
 [llength $untied_scan] spare SI or SE pins not tied low [first [concat $chain_faults $chained $untied_scan]]"

# RADIUS
# Distance from a cell's centre to the nearest point of an island's box,
# Manhattan, in database units.
set skipped_masters {TAPCELL* FILLER* DECAP*}
proc nearest_island {x y boxes} {
    set best -1
    set best_island ""
    foreach {island box} $boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set best_island $island
        }
    }
    return [list $best $best_island]
}

proc radius_census {} {
    global block island_boxes skipped_masters
    set checked 0
    set beyond 0
    set worst [list -1]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        set master_name [$master getName]
        set skip [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]}]
        foreach pattern $skipped_masters {
            if {[string match $pattern $master_name]} {
                set skip 1
            }
        }
        if {$skip} {
            continue
        }
        incr checked
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        lassign [nearest_island $x $y $island_boxes] distance island
        if {$distance > [lindex $worst 0]} {
            set worst [list $distance $inst $x $y $island]
        }
        if {$distance > $::spare_radius * $::dbu} {
            incr beyond
        }
    }
    return [list $checked $beyond $worst]
}

set started [clock milliseconds]
lassign [radius_census] checked beyond worst
lassign $worst distance inst x y island
puts [format "info  %d logic cells measured against %d islands in %.1f s" $checked [dict size $island_boxes] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
if {[dict size $island_boxes] == 0} {
    set worst_text "no island in the layout"
} elseif {$inst ne ""} {
    set worst_text [format "worst %.2f um, %s (%s) at %.2f %.2f, nearest island %s" [microns $distance] \
        [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] $island]
} else {
    set worst_text "no cell measured"
}
check {$checked > 0 && [dict size $island_boxes] > 0 && $beyond == 0} [format "logic cells within %.1f um of an island: %d beyond, %s" \
    $spare_radius $beyond $worst_text]

if {$failures > 0} {
    puts "$failures failed"
    puts "census: FAIL"
    exit 1
}
puts "census: PASS"
exit 0
