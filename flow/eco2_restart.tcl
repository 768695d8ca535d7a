source flow/settings.tcl
set input_db $eco_base_db
source flow/read_design.tcl

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc distance {point_a point_b} {
    lassign $point_a xa ya
    lassign $point_b xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

# REGISTERS
# Synthesis keeps each RTL register's name and appends its cell kind after a
# dollar sign. Every core flop has QN alone, which carries the register's
# value inverted.
array set register_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set cut [string first {$_} $name]
    if {$cut > 0} {
        lappend register_cells([string range $name 0 [expr {$cut - 1}]]) $inst
    }
}

proc register {name} {
    global register_cells
    if {![info exists register_cells($name)] || [llength $register_cells($name)] != 1} {
        error "eco: register $name is not one flop in the base layout"
    }
    return [lindex $register_cells($name) 0]
}

proc inverted_output {register_name} {
    return [[[register $register_name] findITerm QN] getNet]
}

# WIRING
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc on_eco_layers {net} {
    global eco_metal_layers
    foreach layer [wire_layers $net] {
        if {$layer ni $eco_metal_layers} {
            return 0
        }
    }
    return 1
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc input_pins {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The nets that carry the same value as a register output: the output net
# and every buffer's output below it.
proc buffered_nets {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [input_pins $current] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
                lappend queue $output
            }
        }
    }
    return $nets
}

# The nets of a register's buffer and inverter tree, each with the sense in
# which it carries the register's value. QN is inverted.
proc register_tree {register_name} {
    set start [inverted_output $register_name]
    set tree [list $start inverted]
    set queue [list $start inverted]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current sense]
        foreach iterm [input_pins $current] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $inst]} {
                set output_sense $sense
            } elseif {[regexp {^INV} $master]} {
                set output_sense [expr {$sense eq "true" ? "inverted" : "true"}]
            } else {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $tree $output]} {
                dict set tree $output $output_sense
                lappend queue $output $output_sense
            }
        }
    }
    return $tree
}

proc nearest_pin_distance {net point} {
    set best 1e9
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [distance [centre [$iterm getInst]] $point])}]
    }
    return $best
}

# TAPS
# A signal is taken in the sense that the gate needs from the net of its
# register's tree that lies nearest the gate, among those whose wiring is on
# the ECO's layers alone, since a tapped net is routed again whole.
set taps {}
proc tap {label register_name sense point} {
    global taps
    set best NULL
    set best_distance 1e9
    dict for {net net_sense} [register_tree $register_name] {
        if {$net_sense ne $sense || ![on_eco_layers $net]} {
            continue
        }
        set reach [nearest_pin_distance $net $point]
        if {$reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    if {$best eq "NULL"} {
        error "eco: no $sense net of $register_name lies on [join $::eco_metal_layers {, }] alone"
    }
    lappend taps [list $label $register_name $sense [$best getName] [format %.1f $best_distance] \
        [llength [$best getITerms]] [wire_layers $best]]
    return $best
}

# SPARES
# The base's list gives each spare's island. An island is taken whole for one
# group of gates, the nearest one with the cells that the group needs.
set island_cells [dict create]
set island_points [dict create]
set list_file [open $eco_spare_list]
gets $list_file
while {[gets $list_file line] >= 0} {
    lassign $line instance cell island x y
    dict lappend island_cells $island $instance
    dict lappend island_points $island [list $x $y]
}
close $list_file

set used_islands {}
set used_spares {}

proc free_count {island kind} {
    global island_cells used_spares
    set count 0
    foreach instance [dict get $island_cells $island] {
        if {[regexp "_${kind}\[0-9\]+\$" $instance] && $instance ni $used_spares} {
            incr count
        }
    }
    return $count
}

proc choose_island {point needs} {
    global island_points used_islands
    set best ""
    set best_distance 1e9
    dict for {island points} $island_points {
        if {$island in $used_islands} {
            continue
        }
        set enough 1
        dict for {kind count} $needs {
            if {[free_count $island $kind] < $count} {
                set enough 0
            }
        }
        set reach [distance [centroid $points] $point]
        if {$enough && $reach < $best_distance} {
            set best $island
            set best_distance $reach
        }
    }
    if {$best eq ""} {
        error "eco: no free island holds $needs"
    }
    lappend used_islands $best
    return $best
}

set changed_nets {}
proc changed {net} {
    global changed_nets
    if {$net ne "NULL" && $net ni $changed_nets} {
        lappend changed_nets $net
    }
}

set used_list {}
proc spare {island kind use} {
    global island_cells used_spares used_list block
    foreach instance [dict get $island_cells $island] {
        if {[regexp "_${kind}\[0-9\]+\$" $instance] && $instance ni $used_spares} {
            lappend used_spares $instance
            set inst [$block findInst $instance]
            $inst setDoNotTouch 0
            lappend used_list [list $instance [[$inst getMaster] getName] $island $use]
            return $inst
        }
    }
    error "eco: island $island has no free $kind"
}

proc tie_net {island} {
    global block
    return [[[$block findInst spare_${island}_tielo0] findITerm L] getNet]
}

# A spare's unused inputs stay on the island's TIELO.
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        changed $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    changed $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    changed $net
    return $net
}

proc gate {inst inputs output} {
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    connect $inst Y $output
}

# COUNTER LOADS
# The clear register's loads, through its buffers, other than buffers and
# scan inputs. They move to the restart gate, and the register keeps its
# place on the scan chain.
proc counter_loads {clear_name} {
    set loads {}
    foreach net [buffered_nets [inverted_output $clear_name]] {
        foreach iterm [input_pins $net] {
            if {![is_buffer [$iterm getInst]] && [[$iterm getMTerm] getName] ne "SI"} {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] == 0} {
        error "eco: $clear_name loads no counter logic"
    }
    return $loads
}

set counters {
    queue  0 4 u_stall.queue_flag
    refit  1 5 u_stall.refit_flag
    egress 2 6 u_egress.egress_hold
}
set counter_load_pins [dict create]
set counter_islands [dict create]
foreach {name index address cause} $counters {
    set loads [counter_loads "u_config.stall_count_clear\[$index\]"]
    dict set counter_load_pins $name $loads
    set points [list [centre [register "u_stall.count\[$index\]\[0\]"]]]
    foreach iterm $loads {
        lappend points [centre [$iterm getInst]]
    }
    dict set counter_islands $name [choose_island [centroid $points] {nor 1 nand 1 inv 1 oai 1}]
}

# TAKE AND ADDRESS DECODE
# One island near the handshake registers forms take with address bits 3
# and 2 (0b01xx), and address bits 1 and 0 in both senses. The senses of the
# taps are those that the base's trees offer on M1 to M4: address bits 3 to
# 0 and the reset are found only the right way up, ack and snapshot only
# inverted.
set handshake {u_config.u_request_sync.second_stage u_config.ack_core u_config.snapshot_request}
set common [choose_island [centroid [lmap name $handshake {centre [register $name]}]] \
    {nand 2 nor 2 ao 1 inv 2}]
set common_point [centroid [dict get $island_points $common]]

set request_address2 [new_net restart_request_address2_n]
gate [spare $common nand take] [list A [tap request u_config.u_request_sync.second_stage true $common_point] \
    B [tap address2 "u_config.held_address\[2\]" true $common_point]] $request_address2

set handshake_busy [new_net restart_handshake_busy]
gate [spare $common nand take] [list A [tap ack u_config.ack_core inverted $common_point] \
    B [tap snapshot u_config.snapshot_request inverted $common_point]] $handshake_busy

set handshake_taken [new_net restart_handshake_taken]
gate [spare $common nor take] [list A $request_address2 B $handshake_busy] $handshake_taken

set out_of_reset [new_net restart_out_of_reset]
gate [spare $common nor take] [list A [tap reset u_core_reset_sync.second_stage true $common_point] \
    B [tap address3 "u_config.held_address\[3\]" true $common_point]] $out_of_reset

set take_counter [new_net restart_take_counter]
gate [spare $common ao take] [list A1 $handshake_taken A2 $out_of_reset] $take_counter

set address_bits [dict create]
foreach bit {0 1} {
    set true [tap address$bit "u_config.held_address\[$bit\]" true $common_point]
    set inverted [new_net restart_address${bit}_inverted]
    gate [spare $common inv address] [list A $true] $inverted
    dict set address_bits $bit [list $true $inverted]
}

# COUNTERS
# restart_n = ~(take_counter & address bits 1 and 0 match) takes the clear
# register's loads. Bit 0 loads the cause on a restart: its next state is
# the old one (0 during a restart) or restart & cause, formed without a
# constant as ~(~next & (restart_n | cause_n)).
foreach {name index address cause} $counters {
    set island [dict get $counter_islands $name]
    set point [centroid [dict get $island_points $island]]

    set decode_inputs {}
    foreach {pin bit} {A 1 B 0} {
        lassign [dict get $address_bits $bit] true inverted
        lappend decode_inputs $pin [expr {($address >> $bit) & 1 ? $inverted : $true}]
    }
    set decode [new_net restart_decode_$name]
    gate [spare $island nor decode] $decode_inputs $decode

    set restart [new_net restart_${name}_n]
    gate [spare $island nand restart] [list A $take_counter B $decode] $restart
    foreach iterm [dict get $counter_load_pins $name] {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $restart
    }

    set bit0 [register "u_stall.count\[$index\]\[0\]"]
    set next_state [[$bit0 findITerm D] getNet]
    set next_state_inverted [new_net restart_next_${name}_inverted]
    gate [spare $island inv bit0] [list A $next_state] $next_state_inverted

    set bit0_next [new_net restart_bit0_$name]
    gate [spare $island oai bit0] [list A1 $restart A2 [tap cause_$name $cause inverted $point] \
        B $next_state_inverted] $bit0_next
    connect $bit0 D $bit0_next
}

# ROUTED NETS
# Every net whose pins changed loses its wiring and is routed again, so each
# must lie on the ECO's layers. The tie nets are dont_touch again afterwards.
foreach net $changed_nets {
    if {![on_eco_layers $net]} {
        error "eco: [$net getName] has wiring on [join [wire_layers $net] { }]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach island $used_islands {
    [tie_net $island] setDoNotTouch 1
}

# REPORTS
set report [open $reports_dir/eco_taps.rpt w]
puts $report [format "%-12s %-40s %-9s %-12s %8s %5s  %s" signal register sense net reach_um pins layers]
foreach entry $taps {
    lassign $entry label register_name sense net reach pins layers
    puts $report [format "%-12s %-40s %-9s %-12s %8s %5s  %s" $label $register_name $sense $net $reach $pins \
        [join $layers ,]]
}
close $report

set list_out [open $eco_used_list w]
puts $list_out "instance cell island use"
foreach entry $used_list {
    puts $list_out [join $entry " "]
}
close $list_out

set net_out [open $eco_net_list w]
foreach net $changed_nets {
    puts $net_out [$net getName]
}
close $net_out

# The DEF does not carry dont_touch, so the flags go to a list of their own
# for the session that reads the routed DEF back.
set flag_out [open $eco_dont_touch_list w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $flag_out "instance [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $flag_out "net [$net getName]"
    }
}
close $flag_out

puts "eco: [llength $used_list] spares in islands [join $used_islands {, }], [llength $changed_nets] nets to route"
write_db $eco_edit_db
write_def $eco_edit_def
write_verilog -remove_cells [concat $tap_master $filler_cells] $eco_edit_netlist
