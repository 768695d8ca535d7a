source flow/settings.tcl
set_thread_count $thread_count
file mkdir $reports_dir

# A scratch session from the edited DEF: the router works on the changed
# nets alone, with every other net's wiring held as special wires. A session
# read from the database stops in the router, the DEF serves.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_edit_def
set block [ord::get_db_block]

set routed_nets {}
set net_file [open $eco_net_list]
while {[gets $net_file name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: $name is not in the edited layout"
    }
    lappend routed_nets $net
}
close $net_file

# HELD WIRING
# Each shape of a held net becomes a special box of the same size, and each
# via a special via at the same origin.
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $routed_nets} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_box [$via getBBox]
                odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                    [expr {[$shape yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held, [llength $routed_nets] to route"

# ROUTING
set_routing_layers -signal $eco_route_bottom-$eco_route_top
global_route -verbose
detailed_route -bottom_routing_layer $eco_route_bottom -top_routing_layer $eco_route_top \
    -output_drc $reports_dir/eco_route_drc.rpt -verbose 1

write_def $eco_route_def
