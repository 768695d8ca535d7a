# The 1 GHz grade of the compact derivative is release 2.0's function closed
# at 1.000 ns as a drop-in for 2.0: the die, core, margins, rows, macro
# places, halos, power grid and row-end straps are read from 2.0's settings.
source flow/grade900lp_compact.tcl

# CLOCK TREE
# The root and trunk either follow 2.0's rule on this grade's placement or
# take 2.0's places, whichever the run record found better at global route.
set clock_root_target registers
