source flow/settings.tcl
set input_db $results_dir/2_power_grid.odb
source flow/read_design.tcl

# SCAN TWINS
# The twin has SE and SI besides the plain flop's pins, so swapMaster refuses
# it. Each flop is made anew under its own name and takes over its nets.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Za-z0-9]*)_ASAP7_75t_(L|R|SL)$} $master_name -> plain_cell vt]} {
        continue
    }
    if {![dict exists $scan_flop_map $plain_cell]} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set scan_master [$db findMaster [dict get $scan_flop_map $plain_cell]_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
}
if {[llength $refused] > 0} {
    error "flops without a scan twin: [join $refused {, }]"
}
puts "scan swap: $swapped flops"

global_connect
write_db $results_dir/3_scan_swap.odb
