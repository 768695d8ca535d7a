source flow/settings.tcl
set input_db $results_dir/1_floorplan.odb
source flow/read_design.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
proc add_straps {grid layer strap} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}

define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $core_strap_m5 M6 $core_strap_m6 M7 $core_strap_m7 \
                           M8 $core_strap_m8 M9 $core_strap_m9] {
    add_straps core_grid $layer $strap
}

# ROW ENDS BESIDE HALOS
# Rows that end at a macro halo get one more M5 pair just outside the halo,
# unless a core pair already lies there, so that no rail end hangs from one
# side. The core pairs inside the halo are cut over the macro.
if {$row_end_strap_gap ne ""} {
    source flow/row_end_straps.tcl
}

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM GRID
# The SRAM supply pins are M4 stripes, met by M5 straps at a finer pitch than
# the core's. The SRAM grid has its own M6 straps at twice the core's density,
# so the core's M6 stops at the halos and these straps reach the core grid
# only through the M7 straps above them.
# The halo covers the pin side only, because one on the back side overlaps
# the other column's grid and both grids then drop their straps. In y it is
# half the row keep-out, so that the core straps still reach the first rail.
set grid_halo_y [expr {$macro_halo_y / 2}]
foreach {orientation halo} [list \
        R0 [list $macro_halo_x $grid_halo_y 0 $grid_halo_y] \
        MY [list 0 $grid_halo_y $macro_halo_x $grid_halo_y]] {
    set grid sram_grid_$orientation
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $macro_master \
        -orient $orientation -halo $halo
    add_straps $grid M5 $sram_strap_m5
    add_straps $grid M6 $sram_strap_m6
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

pdngen

# SUPPLY CHECKS
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
check_supply_pins

write_db $results_dir/2_power_grid.odb
