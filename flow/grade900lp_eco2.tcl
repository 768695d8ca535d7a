# Release 1.5 is a metal-only ECO on the spare-cell base: release 1.4's
# final database with spare cells and existing pins reconnected.
source flow/grade900lp_spares.tcl

# BASE
set eco_base_dir [env_or_default ECO_BASE_DIR build/grade900lp_spares/layout]
set eco_base_db [env_or_default ECO_BASE_DB $eco_base_dir/final.odb]
set eco_base_def $eco_base_dir/final.def
set eco_spare_list $eco_base_dir/spare_cells.txt

# MASKS
# The ECO may change M1 to M4 and V1 to V3. A net that it reroutes must have
# had all of its 1.4 wiring there, since the whole net is routed again.
set eco_metal_layers {M1 M2 M3 M4}
set eco_route_bottom M2
set eco_route_top M4

# OUTPUTS
set eco_edit_def $results_dir/1_edit.def
set eco_edit_netlist $results_dir/1_edit.v
set eco_edit_db $results_dir/1_edit.odb
set eco_net_list $results_dir/eco_nets.txt
set eco_used_list $results_dir/eco_spares.txt
set eco_dont_touch_list $results_dir/eco_dont_touch.txt
set eco_route_def $results_dir/2_route.def
set eco_spliced_def $results_dir/3_spliced.def
set eco_import_db $results_dir/10_eco.odb
