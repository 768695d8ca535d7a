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
        error "eco3: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco3: [$inst getName]/$pin is not connected"
    }
    return $net
}

set new_cells {}
set rewired [dict create]

proc gate {master name pins} {
    global block db new_cells rewired
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_L] eco3_$name]
    lappend new_cells $inst
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        dict set rewired [$net getName] $net
    }
    set output [odb::dbNet_create $block eco3_n_$name]
    [$inst findITerm Y] connect $output
    return $output
}

# MARKER AHEAD
# The marker register loads bin_picture_end & bin_accept, and 0 in a core
# reset. Its D net stands for the transfer of a marker, since bin_ready's
# own next value is 0 in a core reset.
set ready [register u_ingress.bin_ready]
set marker [register u_ingress.marker]
set stages {}
for {set stage 1} {$stage <= 6} {incr stage} {
    lappend stages [pin_net [register "u_ingress.marker_stage\[$stage\]"] QN]
}
lassign $stages stage_1 stage_2 stage_3 stage_4 stage_5 stage_6

set none_early [gate AND4x1 no_marker_l0_l3 [list A [pin_net $marker QN] B $stage_1 C $stage_2 D $stage_3]]
set none_late [gate AND3x1 no_marker_l4_l6 [list A $stage_4 B $stage_5 C $stage_6]]
set no_transfer [gate INVx1 no_marker_transfer [list A [pin_net $marker D]]]

# READY
set old_next [pin_net $ready D]
[$ready findITerm D] disconnect
[$ready findITerm D] connect [gate AND4x1 ready_next [list A $old_next B $none_early C $none_late D $no_transfer]]

# PLACEMENT
# Each new cell is wanted at the mean of the old cells on its nets, and the
# last one beside the ready register.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wanted [dict create]
foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ni $new_cells} {
                lassign [center $other_inst] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
    }
    dict set wanted $inst [list [expr {$x / $count}] [expr {$y / $count}]]
}
dict set wanted [lindex $new_cells end] [center $ready]

# A finished layout places the cells into its fill. A placed one legalizes
# them with every other cell held.
if {$fill_count > 0} {
    set fill_removed [place_in_fill $wanted]
    filler_placement -prefix ECO3_FILLER_ $filler_cells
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
    route_touched [dict values $rewired] $reports_dir/eco3_drc.rpt $reports_dir/eco3_antenna.rpt
}

# RECORD
set output [open $reports_dir/eco3_patch.rpt w]
puts $output "new cells [llength $new_cells], each with a new output net"
puts $output "rewired nets of release 2.1 [dict size $rewired], fill taken out $fill_removed"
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
