source flow/settings.tcl
set input_db [env_or_default START_DB build/layout/final.odb]
set start_chains [env_or_default START_CHAINS build/layout/scan_chains.txt]
source flow/read_design.tcl
source flow/eco_placement.tcl
global_route -start_incremental

# REGISTERS BY NAME
# A flop keeps its RTL register name with a suffix for its kind, which the
# lookup leaves off. Every flop has only an inverted output (QN).
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [string map {\\ {}} [$inst getName]]
        dict set registers [regsub {\$_[A-Z0-9_]+_$} $name {}] $inst
    }
}

set new_cells {}
set rewired [dict create]

proc inverted {register} {
    global registers rewired
    set net [[[dict get $registers $register] findITerm QN] getNet]
    dict set rewired [$net getName] $net
    return $net
}

proc cell {master name} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
    lappend new_cells $inst
    return $inst
}

# Adds a gate on the given input nets and returns its output net.
proc gate {master name pins} {
    global block
    set inst [cell $master eco1_$name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block eco1_n_$name]
    [$inst findITerm Y] connect $output
    return $output
}

# A register of the A3 adds gets one buffer beside it, which then drives the
# new logic, so that its own net gains a single load and little wire.
set anchored [dict create]
proc tap {register} {
    global registers anchored
    set output [gate BUFx2 tap_[string map {. _} $register] [list A [inverted $register]]]
    dict set anchored [[$output getFirstOutput] getInst] [cell_center [dict get $registers $register]]
    return $output
}

proc cell_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Adds a scan flop under its RTL register name, with a new net on its QN.
proc flop {name net_name} {
    global block
    set inst [cell SDFHx1 $name]
    [$inst findITerm QN] connect [odb::dbNet_create $block $net_name]
    return $inst
}

set square_flag [flop {u_accumulate.sums_saturated\[0\]$_DFF_P_} eco1_q_square_flag]
set cross_flag [flop {u_accumulate.sums_saturated\[1\]$_DFF_P_} eco1_q_cross_flag]
set status_bits [list [flop {u_config.saturation\[0\]$_DFF_P_} eco1_q_saturation_0] \
    [flop {u_config.saturation\[1\]$_DFF_P_} eco1_q_saturation_1]]

# SATURATION FLAGS
# The A3 add folds its carry into every bit of the saturated sum, so no
# single net of the layout holds it. The carry is formed again beside the
# add from the A3 registers: the forwarded old sum bit by bit, then a carry
# lookahead over groups of four bits. Register outputs are inverted, and a
# majority of inverted inputs is the inverted carry, so the carry logic runs
# on inverted values throughout.
set a3_valid_n [tap u_accumulate.a3_valid]
set from_taps [lmap source {a4 a5 a6} {tap u_accumulate.a3_from_$source}]
foreach {sum flag first operand} [list square $square_flag 0 a3_square cross $cross_flag 32 a3_cross] {
    set select {}
    foreach source {a4 a5 a6} from $from_taps {
        lappend select [gate BUFx4f ${sum}_from_$source [list A $from]]
    }
    lassign $select from_a4 from_a5 from_a6
    set from_memory [gate NAND3x1 ${sum}_from_memory [list A $from_a4 B $from_a5 C $from_a6]]

    set old_n {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set index [expr {$first + $bit}]
        set forwarded [gate OA222x2 ${sum}_forwarded_$bit [list \
            A1 $from_a4 A2 [inverted "u_accumulate.write_data\[$index\]"] \
            B1 $from_a5 B2 [inverted "u_accumulate.a5_data\[$index\]"] \
            C1 $from_a6 C2 [inverted "u_accumulate.a6_data\[$index\]"]]]
        lappend old_n [gate OA21x2 ${sum}_old_$bit [list \
            A1 $from_memory A2 [inverted "u_accumulate.sums_read_data\[$index\]"] B $forwarded]]
    }
    set term_n {}
    for {set bit 0} {$bit < 26} {incr bit} {
        lappend term_n [inverted "u_accumulate.$operand\[$bit\]"]
    }

    # Groups of four bits. Each group's carry out with no carry in (its
    # generate) ripples through majority gates. Its propagate is the AND of
    # the bits' ORs, inverted here. The group carries then ripple from group
    # to group, one gate each.
    set carry_n ""
    for {set low 0} {$low < 26} {incr low 4} {
        set high [expr {min($low + 4, 26) - 1}]
        set generate_n [gate OR2x2 ${sum}_generate_${low}_$low [list A [lindex $old_n $low] B [lindex $term_n $low]]]
        for {set bit [expr {$low + 1}]} {$bit <= $high} {incr bit} {
            set generate_n [gate MAJx2 ${sum}_generate_${low}_$bit [list \
                A [lindex $old_n $bit] B [lindex $term_n $bit] C $generate_n]]
        }
        if {$carry_n eq ""} {
            set carry_n $generate_n
            continue
        }
        set pairs {}
        for {set bit $low} {$bit <= $high} {incr bit 2} {
            lappend pairs [gate AO22x1 ${sum}_propagate_$bit [list A1 [lindex $old_n $bit] A2 [lindex $term_n $bit] \
                B1 [lindex $old_n [expr {$bit + 1}]] B2 [lindex $term_n [expr {$bit + 1}]]]]
        }
        set propagate_n [lindex $pairs 0]
        if {[llength $pairs] == 2} {
            set propagate_n [gate OR2x2 ${sum}_propagate_${low}_$high [list A [lindex $pairs 0] B [lindex $pairs 1]]]
        }
        set carry_n [gate OA21x2 ${sum}_carry_[expr {$high + 1}] [list A1 $propagate_n A2 $carry_n B $generate_n]]
    }

    # The term has no bits from 26 up, so the carry passes there only where
    # the old sum holds a one.
    set high_low [gate OR4x1 ${sum}_carry_29 [list A $carry_n B [lindex $old_n 26] C [lindex $old_n 27] \
        D [lindex $old_n 28]]]
    set high_high [gate OR3x1 ${sum}_carry_32 [list A [lindex $old_n 29] B [lindex $old_n 30] C [lindex $old_n 31]]]
    [$flag findITerm D] connect [gate NOR3x1 ${sum}_saturated [list A $a3_valid_n B $high_low C $high_high]]
}

# SATURATION REGISTER
# A transfer to address 10 (0b1010) is taken as any other: the request is
# synchronized, no acknowledge or snapshot is pending and the core is out of
# reset. A read is also held off by the core copy of cfg_rst_n, as the read
# data register is.
set take_low [gate AND5x1 take_10_low [list A [inverted u_config.ack_core] B [inverted u_config.snapshot_request] \
    C [inverted u_core_reset_sync.second_stage] D [inverted "u_config.held_address\[2\]"] \
    E [inverted "u_config.held_address\[0\]"]]]
set take_high [gate NOR3x1 take_10_high [list A [inverted u_config.u_request_sync.second_stage] \
    B [inverted "u_config.held_address\[3\]"] C [inverted "u_config.held_address\[1\]"]]]
set take [gate AND2x2 take_10 [list A $take_low B $take_high]]
set read [gate AND3x1 read_10 [list A $take B [inverted u_config.held_write] \
    C [inverted u_cfg_reset_core_sync.second_stage]]]
set write [gate AND2x2 write_10 [list A $take B [gate INVx1 held_write [list A [inverted u_config.held_write]]]]]
set core_running [inverted u_core_reset_sync.second_stage]

# Address 10 read 0 in release 1.0, so its bits join the read data by an OR
# ahead of the read data register.
foreach bit {0 1} flag [list $square_flag $cross_flag] status $status_bits {
    set value [gate INVx1 saturation_$bit [list A [[$status findITerm QN] getNet]]]
    set read_data [dict get $registers "u_config.read_data_core\[$bit\]"]
    set old_data [[$read_data findITerm D] getNet]
    dict set rewired [$old_data getName] $old_data
    [$read_data findITerm D] disconnect
    set status_read [gate AND2x2 read_saturation_$bit [list A $read B $value]]
    [$read_data findITerm D] connect [gate OR2x2 read_data_$bit [list A $old_data B $status_read]]

    set data [gate INVx1 held_wdata_$bit [list A [inverted "u_config.held_wdata\[$bit\]"]]]
    set kept [gate NAND2x1 clear_$bit [list A $write B $data]]
    set arrived [gate INVx1 flag_$bit [list A [[$flag findITerm QN] getNet]]]
    set next [gate AO21x1 saturation_next_$bit [list A1 $value A2 $kept B $arrived]]
    [$status findITerm D] connect [gate AND2x2 saturation_reset_$bit [list A $next B $core_running]]
}

# PLACEMENT
# Each new cell is wanted at the mean of the cells that it connects to,
# starting from those of release 1.0, which stay put.
proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set neighbours [dict create]
set fixed_points {}
foreach inst $new_cells {
    set old {}
    set new {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend new $other_inst
            } else {
                lappend old [cell_center $other_inst]
            }
        }
    }
    dict set neighbours $inst [list $old $new]
    lappend fixed_points {*}$old
}
set wanted [dict create]
foreach inst $new_cells {
    dict set wanted $inst [mean_point $fixed_points]
}
set wanted [dict merge $wanted $anchored]
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        if {[dict exists $anchored $inst]} {
            continue
        }
        lassign [dict get $neighbours $inst] old new
        dict set wanted $inst [mean_point [concat $old [lmap other $new {dict get $wanted $other}]]]
    }
}

set fill_removed [place_in_fill $wanted]
puts "eco1: $fill_removed fill cells taken out for [llength $new_cells] new cells"

# CLOCK, SCAN ENABLE AND SCAN CHAINS
# A new flop takes the clock net of the nearest flop that the clk port
# reaches through buffers alone, so it sits on no clock gate, and the scan
# enable of the nearest flop.
proc on_free_clk {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq $::scan_core_clock}]
}

proc distance {inst other} {
    lassign [cell_center $inst] x y
    lassign [cell_center $other] other_x other_y
    return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

proc nearest {inst candidates} {
    set sorted [lsort -integer -index 1 [lmap other $candidates {list $other [distance $inst $other]}]]
    return [lmap pair $sorted {lindex $pair 0}]
}

set new_flops [concat [list $square_flag $cross_flag] $status_bits]
set old_flops [dict values $registers]
foreach flop $new_flops {
    set nearby [nearest $flop $old_flops]
    foreach other $nearby {
        set clock [[$other findITerm CLK] getNet]
        if {[on_free_clk $clock]} {
            break
        }
    }
    [$flop findITerm CLK] connect $clock
    dict set rewired [$clock getName] $clock
    set enable [[[lindex $nearby 0] findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    dict set rewired [$enable getName] $enable
    puts "eco1: [$flop getName] on clock net [$clock getName] and scan enable [$enable getName]"
}

# Each new flop joins a different clk chain among the shortest ones, after
# the flop of that chain nearest to it, so that the core chains still differ
# by one flop at most. The cfg_clk chain takes none.
set chains [dict create]
set input [open $start_chains]
foreach line [split [string trim [read $input]] \n] {
    lassign $line chain position clock name
    dict lappend chains $chain [list $clock $name]
}
close $input
set core_chains [lmap chain [dict keys $chains] {
    if {[lindex [dict get $chains $chain] 0 0] ne $scan_core_clock} continue
    set chain
}]
foreach flop $new_flops {
    set shortest [tcl::mathfunc::min {*}[lmap chain $core_chains {llength [dict get $chains $chain]}]]
    set best {}
    foreach chain $core_chains {
        set members [dict get $chains $chain]
        if {[llength $members] != $shortest} {
            continue
        }
        set position 0
        foreach member $members {
            set cost [distance $flop [dict get $registers [regsub {\$_[A-Z0-9_]+_$} [lindex $member 1] {}]]]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $position]
            }
            incr position
        }
    }
    lassign $best cost chain position
    set members [dict get $chains $chain]
    set previous [dict get $registers [regsub {\$_[A-Z0-9_]+_$} [lindex $members $position 1] {}]]
    set link [[$previous findITerm QN] getNet]
    dict set rewired [$link getName] $link
    set next_pin "NULL"
    foreach iterm [$link getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set master_name [[[$iterm getInst] getMaster] getName]
        if {($pin_name eq "SI" && [string match SDFH* $master_name]) || \
                [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
            set next_pin $iterm
        }
    }
    if {$next_pin eq "NULL"} {
        error "chain $chain: no scan input after [$previous getName]"
    }
    $next_pin disconnect
    $next_pin connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $link
    set netlist_name [string map {\\ {}} [$flop getName]]
    dict set chains $chain [linsert $members [expr {$position + 1}] [list $scan_core_clock $netlist_name]]
    puts "eco1: $netlist_name joins chain $chain after [lindex $members $position 1]"
}

set output [open $results_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach member [dict get $chains $chain] {
        puts $output "$chain $position [lindex $member 0] [lindex $member 1]"
        incr position
    }
}
close $output

# FILL AND SUPPLIES
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# ROUTING
route_touched [dict values $rewired] $reports_dir/eco1_drc.rpt $reports_dir/eco1_antenna.rpt

# RECORD
set output [open $reports_dir/eco1_patch.rpt w]
puts $output "new cells [llength $new_cells], of which [llength $new_flops] flops, each with a new output net"
puts $output "rewired nets of release 1.0 [dict size $rewired], fill taken out $fill_removed"
foreach inst $new_cells {
    puts $output "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $rewired]] {
    puts $output "rewired $name"
}
close $output
write_db $results_dir/1_patch.odb
