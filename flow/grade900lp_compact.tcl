# The compact derivative is release 1.5's function laid out anew on a
# smaller die, with the spare-cell base's grade, spares and clock gates.
source flow/grade900lp_spares.tcl

# FLOORPLAN
# The die is 101.52 x 153.36 um. The west and east margins carry only the
# pins' access wires, so they are thinner than the north and south ones,
# which keep the core on the 2.16 um steps of the macros' pin tracks.
set core_size {99.792 149.04}
set core_margin_x 0.864
set core_margin_y 2.16

# MACROS
set spine_position 0.35                   ;# joint of the two columns, share of core width
set sram_stack_pitch 36.72                ;# um, 17 steps of 2.16
set sram_stack_bottom 2.16                ;# um, core edge to the lowest pair
set macro_halo_x 3.456                    ;# pin escape channel

# With 1.08 um halos the tap stage cuts away the three rows between stacked
# pairs whole. Three rows of halo leave five there.
set macro_halo_y 0.81

# POWER GRID
set row_end_strap_gap 0.1                 ;# um, halo edge to the new pair

# CLOCK TREE
set clock_buffer_rule 1
set clock_root_target registers
