# Release 2.3 is an ECO on release 2.2's routed layout. Gates are added
# beside the bin_ready, init_ready and scale_valid registers and placed into
# fill, and every cell of 2.2 keeps its master and its place.
source flow/grade1000lp_compact.tcl

# BASE
set eco_base_dir [env_or_default ECO_BASE_DIR build/grade1000lp_eco3/layout]
set eco_base_db [env_or_default ECO_BASE_DB $eco_base_dir/final.odb]

# STAGES
# The repair after the netlist change is 1.1's, with the names of this ECO.
set eco_name eco4
set eco_patch_db $results_dir/1_patch.odb
