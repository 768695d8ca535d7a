source flow/settings.tcl
source scripts/read_layout.tcl
set layout_file [env_or_default SPARE_LAYOUT $results_dir/final.odb]
set fault [env_or_default SPARE_FAULT missing_island]
set island [env_or_default SPARE_FAULT_ISLAND 3_2]
set output_file [env_or_default SPARE_FAULT_OUTPUT ""]
if {$output_file eq ""} {
    error "SPARE_FAULT_OUTPUT names no file to write"
}

read_layout $layout_file
set block [ord::get_db_block]

set island_insts {}
foreach inst [$block getInsts] {
    if {[string match spare_${island}_* [$inst getName]]} {
        lappend island_insts $inst
    }
}
if {[llength $island_insts] == 0} {
    error "no spare island $island in $layout_file"
}

# The database refuses to edit a dont_touch cell or net, and the spare stage
# sets it on the combinational spares, the ties and the tie nets. It is
# cleared on this island alone.
foreach inst $island_insts {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# NET EDITS
proc island_spare {cell} {
    global block island layout_file
    set inst [$block findInst spare_${island}_$cell]
    if {$inst eq "NULL"} {
        error "no spare_${island}_$cell in $layout_file"
    }
    return $inst
}

proc spare_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc reconnect_pin {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc editable {net} {
    expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![$net isSpecial]
          && [llength [$net getBTerms]] == 0}
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# FAULTS
switch $fault {
    missing_island {
        set nets {}
        foreach inst $island_insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        foreach inst $island_insts {
            odb::dbInst_destroy $inst
        }
        # Only the island's own nets are left empty, so the clock nets stay.
        foreach net [lsort -unique $nets] {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        puts "removed island $island: [llength $island_insts] cells"
    }
    open_input {
        set name spare_${island}_[lindex $spare_cells 0]0
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no $name in $layout_file"
        }
        set pin ""
        foreach iterm [$inst getITerms] {
            if {$pin eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            error "$name has no connected input"
        }
        set net_name [[$pin getNet] getName]
        $pin disconnect
        puts "opened [$inst getName]/[[$pin getMTerm] getName], was on $net_name"
    }
    reconnect - unlisted_output - listed_tied - tie_high_to_logic - foreign_tie - dont_touch_kept - unknown_spare {
        set list_file [env_or_default SPARE_FAULT_LIST ""]
        if {$list_file eq ""} {
            error "SPARE_FAULT_LIST names no used-spare list to write"
        }
        if {[file extension $output_file] ne ".odb"} {
            error "SPARE_FAULT_OUTPUT must be an .odb database, since a DEF keeps no dont_touch"
        }

        # LOGIC NEAR THE ISLAND
        # Combinational cells nearest the island give the source nets and the
        # load pins. A load pin is taken only from a net with another load, so
        # no logic net is left without one.
        set x_sum 0
        set y_sum 0
        foreach inst $island_insts {
            lassign [$inst getLocation] x y
            incr x_sum $x
            incr y_sum $y
        }
        set island_x [expr {$x_sum / [llength $island_insts]}]
        set island_y [expr {$y_sum / [llength $island_insts]}]
        set nearby {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[string match spare_* [$inst getName]] || [$master getType] ne "CORE" || [$inst isDoNotTouch]
                    || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                continue
            }
            set sig_types [lmap iterm [$inst getITerms] {[$iterm getMTerm] getSigType}]
            if {"CLOCK" ni $sig_types} {
                lassign [$inst getLocation] x y
                lappend nearby [list [expr {abs($x - $island_x) + abs($y - $island_y)}] [$inst getName] $inst]
            }
        }
        set nearby [lsort -integer -index 0 [lsort -index 1 $nearby]]

        set sources {}
        set source_drivers {}
        foreach entry $nearby {
            set inst [lindex $entry 2]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[llength $sources] < 4 && [$iterm isOutputSignal] && [editable $net] && $net ni $sources} {
                    lappend sources $net
                    lappend source_drivers $inst
                }
            }
        }
        set load_pins {}
        set load_nets {}
        foreach entry $nearby {
            set inst [lindex $entry 2]
            if {[llength $load_pins] == 3 || $inst in $source_drivers} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && [editable $net] && $net ni $sources && $net ni $load_nets
                        && [input_count $net] > 1} {
                    lappend load_pins $iterm
                    lappend load_nets $net
                    break
                }
            }
        }
        if {[llength $sources] < 4 || [llength $load_pins] < 3} {
            error "found [llength $sources] source nets and [llength $load_pins] load pins near island $island"
        }
        lassign $sources first_net second_net third_net fourth_net
        lassign $load_pins first_load second_load third_load
        puts "source nets: [join [lmap net $sources {$net getName}] {, }]"
        puts "load pins: [join [lmap iterm $load_pins {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] {, }]"

        # CORRECT RECONNECTION
        # nand0 takes two logic nets and drives the first load pin. aoi0 takes
        # two more and keeps B on the tie low, and its output goes through
        # nand1, whose other input is on the tie high, to the second load pin.
        set nand [island_spare nand0]
        set aoi [island_spare aoi0]
        set inverter [island_spare nand1]
        set tie_high [island_spare tiehi0]
        reconnect_pin [spare_pin $nand A] $first_net
        reconnect_pin [spare_pin $nand B] $second_net
        set net [odb::dbNet_create $block eco_[$nand getName]_y]
        reconnect_pin [spare_pin $nand Y] $net
        reconnect_pin $first_load $net

        reconnect_pin [spare_pin $aoi A1] $third_net
        reconnect_pin [spare_pin $aoi A2] $fourth_net
        set net [odb::dbNet_create $block eco_[$aoi getName]_y]
        reconnect_pin [spare_pin $aoi Y] $net
        reconnect_pin [spare_pin $inverter A] $net
        set high_net [odb::dbNet_create $block eco_[$tie_high getName]_h]
        reconnect_pin [spare_pin $tie_high H] $high_net
        reconnect_pin [spare_pin $inverter B] $high_net
        set net [odb::dbNet_create $block eco_[$inverter getName]_y]
        reconnect_pin [spare_pin $inverter Y] $net
        reconnect_pin $second_load $net

        set used_lines [list "instance cell island use"]
        foreach {inst use} [list $nand take $aoi hold $inverter invert $tie_high one] {
            lappend used_lines "[$inst getName] [[$inst getMaster] getName] $island $use"
        }

        # FAULT ON TOP
        switch $fault {
            unlisted_output {
                set inst [island_spare nor0]
                set net [odb::dbNet_create $block eco_[$inst getName]_y]
                reconnect_pin [spare_pin $inst Y] $net
                reconnect_pin $third_load $net
            }
            listed_tied {
                set inst [island_spare nor0]
                lappend used_lines "[$inst getName] [[$inst getMaster] getName] $island gate"
            }
            tie_high_to_logic {
                reconnect_pin $third_load $high_net
            }
            foreign_tie {
                set other_island [env_or_default SPARE_FAULT_OTHER_ISLAND 3_1]
                set other_net [$block findNet spare_${other_island}_tie_low]
                if {$other_net eq "NULL"} {
                    error "no tie net of island $other_island"
                }
                $other_net setDoNotTouch 0
                reconnect_pin [spare_pin $aoi B] $other_net
                $other_net setDoNotTouch 1
            }
            unknown_spare {
                lappend used_lines "spare_${island}_nand9 [[$nand getMaster] getName] $island take"
            }
        }

        # DONT_TOUCH
        # Cleared on the listed cells alone, as the ECO leaves it.
        set listed_names [lmap line [lrange $used_lines 1 end] {lindex $line 0}]
        foreach inst $island_insts {
            set flop [expr {"CLOCK" in [lmap iterm [$inst getITerms] {[$iterm getMTerm] getSigType}]}]
            $inst setDoNotTouch [expr {[$inst getName] ni $listed_names && !$flop}]
        }
        if {$fault eq "dont_touch_kept"} {
            $nand setDoNotTouch 1
        }

        file mkdir [file dirname $list_file]
        set channel [open $list_file w]
        puts $channel [join $used_lines \n]
        close $channel
        puts "reconnected [join $listed_names {, }] on island $island, fault $fault, list $list_file"
    }
    default {
        error "unknown fault '$fault', expected missing_island, open_input, reconnect, unlisted_output,\
 listed_tied, tie_high_to_logic, foreign_tie, dont_touch_kept or unknown_spare"
    }
}

file mkdir [file dirname $output_file]
if {[file extension $output_file] eq ".odb"} {
    write_db $output_file
} else {
    write_def $output_file
}
