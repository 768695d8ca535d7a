source flow/settings.tcl
set input_db $eco_base_db
source flow/read_design.tcl
source flow/eco_placement.tcl

# A finished layout has fill and wiring, a placed one neither.
set fill_count [llength [lsearch -all -inline [lmap inst [$block getInsts] {is_fill $inst}] 1]]
if {$fill_count > 0} {
    global_route -start_incremental
}

# REGISTERS BY NAME
# A flop keeps its RTL register name with a suffix for its kind. Every flop
# has only an inverted output (QN), which holds the register's complement.
proc register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set bare [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
        if {$bare eq $name && [string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco4: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco4: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {master name} {
    global block db new_cells
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] $name]
    lappend new_cells $inst
    return $inst
}

set new_cells {}
set rewired [dict create]
set wanted [dict create]

# FALLING-EDGE STAGE
# The core reset synchronizer gets a second stage on the falling edge of
# clk, between its two rising-edge flops, so the first flop still feeds one
# flop alone. It takes the first flop's clock net, and its scan pins are
# tied low, since in shift mode its data input already carries the first
# flop's chain bit.
set first [register u_core_reset_sync.first_stage]
set second [register u_core_reset_sync.second_stage]
set first_value [pin_net $second D]
dict set rewired [$first_value getName] $first_value
set clock [pin_net $first CLK]
dict set rewired [$clock getName] $clock

set tie [new_cell TIELOx1 eco4_middle_stage_tie]
set low [odb::dbNet_create $block eco4_n_middle_stage_tie]
[$tie findITerm L] connect $low
dict set wanted $tie [center $first]

set middle [new_cell SDFLx1 {u_core_reset_sync.g_early.middle_stage$_DFF_N_}]
[$middle findITerm CLK] connect $clock
[$middle findITerm D] connect $first_value
[$middle findITerm SI] connect $low
[$middle findITerm SE] connect $low
set middle_inverted [odb::dbNet_create $block eco4_n_middle_stage]
[$middle findITerm QN] connect $middle_inverted
dict set wanted $middle [center $first]

# The first flop's scan path to the next flop of its chain moves to the new
# flop's output, which has the same polarity. In shift mode the new flop is
# then a lock-up stage between the two: it adds no shift edge and no
# inversion, and the chain list stays 2.2's.
set first_inverted [pin_net $first QN]
set first_value_driver [[$first_value getFirstOutput] getInst]
dict set rewired [$first_inverted getName] $first_inverted
set moved 0
foreach iterm [$first_inverted getITerms] {
    set load [$iterm getInst]
    if {$load eq $first || $load eq $first_value_driver} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$load findITerm $pin] connect $middle_inverted
    incr moved
}
if {$moved != 1} {
    error "eco4: the first flop's scan path has $moved loads, expected 1"
}

set restore [new_cell INVx1 eco4_second_stage_next]
[$restore findITerm A] connect $middle_inverted
set middle_value [odb::dbNet_create $block eco4_n_second_stage_next]
[$restore findITerm Y] connect $middle_value
[$second findITerm D] disconnect
[$second findITerm D] connect $middle_value
dict set wanted $restore [center $second]

# HANDSHAKE OUTPUTS
# Each of the three registers loads 0 while the falling-edge stage is set,
# one edge ahead of the core reset: its old next value is ANDed with that
# stage's QN. The gate sits beside the register.
foreach name {u_ingress.bin_ready u_ingress.init_ready u_egress.scale_valid} {
    set flop [register $name]
    set old_next [pin_net $flop D]
    dict set rewired [$old_next getName] $old_next

    set label [lindex [split $name .] end]
    set gate [new_cell AND2x2 eco4_${label}_next]
    [$gate findITerm A] connect $old_next
    [$gate findITerm B] connect $middle_inverted
    set output [odb::dbNet_create $block eco4_n_${label}_next]
    [$gate findITerm Y] connect $output
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $output
    dict set wanted $gate [center $flop]
}

# PLACEMENT
# A finished layout places the cells into its fill. A placed one legalizes
# them with every other cell held.
if {$fill_count > 0} {
    set fill_removed [place_in_fill $wanted]
    filler_placement -prefix ECO4_FILLER_ $filler_cells
} else {
    set fill_removed 0
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    dict for {inst point} $wanted {
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose
check_supply_pins

# ROUTING
if {$fill_count > 0} {
    route_touched [dict values $rewired] $reports_dir/eco4_drc.rpt $reports_dir/eco4_antenna.rpt
}

# RECORD
set output [open $reports_dir/eco4_patch.rpt w]
puts $output "new cells [llength $new_cells], each with a new output net"
puts $output "rewired nets of release 2.2 [dict size $rewired], fill taken out $fill_removed"
foreach inst $new_cells {
    puts $output "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $rewired]] {
    puts $output "rewired $name"
}
close $output

# The new cells and the nets that the change joined, for the picture.
set output [open $results_dir/eco_cells.txt w]
puts $output "instance cell"
foreach inst $new_cells {
    puts $output "[$inst getName] [[$inst getMaster] getName]"
}
close $output
set output [open $results_dir/eco_nets.txt w]
puts $output "net"
foreach name [lsort [dict keys $rewired]] {
    puts $output $name
}
close $output
write_db $eco_patch_db
if {$fill_count == 0} {
    write_verilog -remove_cells [concat $tap_master $filler_cells] $results_dir/1_patch.v
    write_def $results_dir/1_patch.def
}
