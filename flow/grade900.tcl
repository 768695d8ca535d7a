# FLOORPLAN
# The grade is a drop-in for release 1.1, so the core is 1.1's and is not
# sized again from the synthesized area.
set core_size {104.112 155.52}

# TIMING REPAIR
# Setup repair alone may swap data cells to SLVT on the paths that miss.
# Flops, clock gates and the clock tree stay LVT. Once the routed layout
# meets timing, cells with slack to spare go back to LVT.
set setup_only_cells {*_ASAP7_75t_SL}
set setup_only_barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set recover_power 100

# FILL
# The fill placer matches each gap's implant, so SLVT cells need SLVT fill.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
