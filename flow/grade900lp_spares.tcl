# The spare-cell base is the low-power 900 MHz grade laid out again with
# islands of spare cells for later metal-only fixes.
source flow/grade900lp.tcl

# SPARE CELLS
# One island: name, cell and count of each spare, then the island's two
# ties. Every spare input is tied low to the island's TIELO.
set spare_cells {
    nand NAND2xp5_ASAP7_75t_L 2
    nor  NOR2xp33_ASAP7_75t_L 2
    inv  INVx1_ASAP7_75t_L    2
    aoi  AOI21xp5_ASAP7_75t_L 1
    oai  OAI21xp5_ASAP7_75t_L 1
    ao   AO22x1_ASAP7_75t_L   1
    xor  XOR2xp5_ASAP7_75t_L  1
    buf  BUFx2_ASAP7_75t_L    1
    flop SDFHx1_ASAP7_75t_L   2
}
set spare_ties {
    tielo TIELOx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
}
set spare_grid_columns {2 3}              ;# west of the spine, east of it
set spare_grid_rows 8                     ;# two a lane band
set spare_config_islands 4                ;# nearest the register port, one flop on cfg_clk
set spare_radius 25.0                     ;# um, Manhattan, logic cell to nearest island
set spare_list_file $results_dir/spare_cells.txt

# Detailed placement starts from the spare stage's database.
set detail_place_input $results_dir/5_spares.odb
