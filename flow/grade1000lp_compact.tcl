# The 1 GHz grade of the compact derivative is release 2.0's function closed
# at 1.000 ns as a drop-in for 2.0: the die, core, margins, rows, macro
# places, halos, power grid and row-end straps are read from 2.0's settings.
source flow/grade900lp_compact.tcl

# CLOCK TREE
# The root and trunk take 2.0's places. On this grade's placement 2.0's rule
# put them within 0.3 um of those and timed the same at global route.
set clock_root_target fixed
set clock_root_place {52.650 76.815}
set clock_trunk_place {52.650 76.545}

# The lead search would hang five SRAMs on the root net here. 2.0's split
# is kept instead, three on the root net and six on the trunk net, which
# leads every macro by more than 60 ps at FF on this placement.
set sram_clock_nets {
    {g_lane\[0\].u_lane.u_ram_*} root
    {g_lane\[1\].u_lane.u_ram_high.*} root
    * trunk
}
