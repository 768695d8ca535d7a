source flow/settings.tcl
set input_db $results_dir/6_detail_place.odb
set analysis_corners {ss ff}
source flow/read_design.tcl
source flow/timing_setup.tcl
source flow/clock_network.tcl

# SRAM CLOCK PINS OFF THE NET
# The tree builder would balance the macros against the registers. Their
# clock pins are left out of the tree and join an earlier branch below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend srams $inst
    }
}
set core_clock_net [[$block findBTerm [lindex $clock_ports 0]] getNet]
if {$sram_clock_gate eq ""} {
    foreach sram $srams {
        foreach pin_name $sram_clock_pins {
            set iterm [$sram findITerm $pin_name]
            if {[$iterm getNet] ne $core_clock_net} {
                error "[sta_name $sram]/$pin_name is not on [lindex $clock_ports 0]"
            }
            $iterm disconnect
        }
    }
} else {
    # Behind a gate on each port, each pin's gate leaves the net instead. It
    # takes the strong size and the branch buffer's place beside its pin.
    set gate_master [$db findMaster $sram_clock_gate]
    set sram_gates [dict create]
    foreach sram $srams {
        set gates {}
        foreach pin_name $sram_clock_pins {
            set driver [[[$sram findITerm $pin_name] getNet] getFirstOutput]
            set gate [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
                error "[sta_name $sram]/$pin_name is not behind a clock gate"
            }
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] ne $core_clock_net} {
                error "[sta_name $gate]/CLK is not on [lindex $clock_ports 0]"
            }
            $gate_clock disconnect
            $gate swapMaster $gate_master
            lappend gates $gate
        }
        dict set sram_gates [$sram getName] $gates
    }
}

# TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -apply_ndr none
estimate_parasitics -placement

# REGISTER TRUNK
# The registers hang one buffer below the root, and the macros on the root
# net. That buffer's delay is most of the macros' lead at FF, where the
# branch buffers alone left under 50 ps to the stall copies.
set root_loads {}
foreach iterm [$core_clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_loads [$iterm getInst]
    }
}
if {[llength $root_loads] != 1} {
    error "[lindex $clock_ports 0] drives [llength $root_loads] cells, not one root buffer"
}
set root_buffer [lindex $root_loads 0]
set root_net [[$root_buffer findITerm Y] getNet]
set trunk_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_register_trunk]
set trunk_net [odb::dbNet_create $block clock_register_net]
$trunk_net setSigType CLOCK
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $trunk_net
    }
}
[$trunk_buffer findITerm A] connect $root_net
[$trunk_buffer findITerm Y] connect $trunk_net
$trunk_buffer setLocation {*}[$root_buffer getLocation]
$trunk_buffer setPlacementStatus PLACED
set_dont_touch [get_cells [sta_name $trunk_buffer]]

# ROOT AND TRUNK PLACES
# By default the trunk takes the root's place, which is the tree builder's.
# A grade may place both by rule instead, on rails fed from both sides.
if {$clock_buffer_rule} {
    source flow/clock_places.tcl
}
estimate_parasitics -placement

# SRAM CLOCK BRANCH
# Each macro gets a buffer of its own beside its clock pins, fed from the
# clock path of its earliest launching flop. The buffer starts on the lowest
# ungated net of that path and moves up one net at a time until the macro
# leads the flop by the least lead at FF. It never goes onto the port's own
# net, whose load would slow the whole tree. Where the RTL gates each port's
# clock, the macro's two gates take the buffer's place and move together.
proc hang_on {cells net} {
    foreach cell $cells {
        set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
    }
    estimate_parasitics -placement
}

# A cell beside a macro's clock pin, on the side of the macro that the pin
# is on.
proc place_beside_pin {cell sram pin_name} {
    global dbu
    set macro_box [$sram getBBox]
    set pin_box [[$sram findITerm $pin_name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - [[$cell getMaster] getWidth] - $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + $dbu}]
    }
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
}

set buffer_master [$db findMaster $sram_clock_buffer]
set branches {}
foreach sram $srams {
    set launch_pins [macro_launch_pins $sram]
    set arrivals [lmap pin $launch_pins {clock_arrival $pin ff mid}]
    set launch_pin [lindex $launch_pins [lsearch -exact $arrivals [tcl::mathfunc::min {*}$arrivals]]]
    set path [clock_path [sta::sta_to_db_pin $launch_pin]]
    set gates [lsearch -all -glob -index 2 $path ICG*]
    set tap_index [expr {[llength $gates] > 0 ? [lindex $gates end] + 1 : 0}]

    if {$sram_clock_gate eq ""} {
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_[llength $branches]]
        place_beside_pin $buffer $sram [lindex $sram_clock_pins 0]
        set sram_net [odb::dbNet_create $block sram_clock_[llength $branches]]
        $sram_net setSigType CLOCK
        [$buffer findITerm Y] connect $sram_net
        foreach pin_name $sram_clock_pins {
            [$sram findITerm $pin_name] connect $sram_net
        }
        set cells [list $buffer]
    } else {
        set cells [dict get $sram_gates [$sram getName]]
        foreach gate $cells pin_name $sram_clock_pins {
            place_beside_pin $gate $sram $pin_name
        }
    }
    set fixed 0
    foreach {pattern net_name} $sram_clock_nets {
        if {[string match $pattern [sta_name $sram]]} {
            set net [dict get [list root $root_net trunk $trunk_net] $net_name]
            set tap_index [lsearch -exact [lmap step $path {lindex $step 0}] $net]
            if {$tap_index < 0} {
                error "[sta_name $sram]: [$net getName] is not on the clock path of its earliest flop"
            }
            set fixed 1
            break
        }
    }
    hang_on $cells [lindex $path $tap_index 0]
    lappend branches [list $sram $cells $path $tap_index $fixed]
}

# Each macro loads the nets that the others hang on, so every lead is
# checked again until none has to move.
set moved 1
while {$moved} {
    set moved 0
    set checked {}
    foreach branch $branches {
        lassign $branch sram cells path tap_index fixed
        if {!$fixed && [sram_lead $sram ff] < $sram_lead_ff} {
            incr tap_index
            if {$tap_index > [llength $path] - 2} {
                error "[sta_name $sram] leads its flops by [sram_lead $sram ff] ps at FF even from the clock root"
            }
            hang_on $cells [lindex $path $tap_index 0]
            set moved 1
        }
        lappend checked [list $sram $cells $path $tap_index $fixed]
    }
    set branches $checked
}
foreach branch $branches {
    lassign $branch sram cells path tap_index fixed
    foreach cell $cells {
        set_dont_touch [get_cells [sta_name $cell]]
    }
    puts [format "sram clock: %s on %s, lead %.1f ps at SS, %.1f ps at FF" [sta_name $sram] \
        [sta_name [lindex $path $tap_index 0]] [sram_lead $sram ss] [sram_lead $sram ff]]
}

# NON-DEFAULT RULE ON THE TRUNK
# Nets that reach registers or macros keep the default rule, so the leaves
# do not crowd the lower layers.
create_ndr -name $clock_rule -spacing [list $clock_rule_layers $clock_rule_spacing]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isBlock] || [string match SDF* [$master getName]])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr $clock_rule -net [$net getName]
        incr trunk_nets
    }
}
puts "clock trunk: $trunk_nets nets with $clock_rule"

# TIMING WITH THE TREE
set clock_tree_built 1
source flow/timing_setup.tcl
tee -file $reports_dir/cts_before_repair.rpt -quiet {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $reports_dir/cts_before_repair.rpt -append -quiet {report_checks -path_delay min -group_path_count 5 -format end}

# REPAIR
repair_setup -setup_margin $setup_margin
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "hold repair: $hold_cells cells"

# LEGALIZE
detailed_placement
check_placement -verbose

global_connect
check_supply_pins
check_endpoints
write_db $results_dir/7_cts.odb

estimate_parasitics -placement
set stage_name cts
source flow/report_stage.tcl
