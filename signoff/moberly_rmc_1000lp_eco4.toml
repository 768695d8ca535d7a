include = "signoff/moberly_rmc_1000lp_eco4.limits.toml"
name = "moberly_rmc_1000lp_eco4"
design = "grade1000lp_eco4/design.json"

[files]
synth = "build/grade1000lp_eco4/synth/moberly_rmc.v"
def = "build/grade1000lp_eco4/layout/final.def"
gds = "build/grade1000lp_eco4/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/grade1000/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade1000/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, taken into each clock by a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request_cfg", "u_config.ack_core"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_write", "u_config.held_address", "u_config.held_wdata"]
reason = "held in cfg_clk registers for the whole handshake and taken on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_data_core"]
reason = "held in a clk register while the acknowledge is high and taken on cfg_clk only after the synchronized acknowledge"

# Release 2.3 is an ECO on 2.2's routed layout and a drop-in for it: no
# cell of 2.2 moves, and the tree is 2.2's but for the one new sink.
[frozen]
start = "build/grade1000lp_eco3/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_core_reset_sync.g_early.middle_stage*"]
reason = "ECO on release 2.2: the neighbours keep 2.2's outline, pins and abstract; the falling-edge stage of the core reset synchronizer is a new sink of a clk leaf"

# Bounds at twice the planned patch of 6 cells, none removed, and 11 nets
# (6 new and 5 of release 2.2 rewired).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 22

[[rebuilt]]
committed = "views/2.3/moberly_rmc.lef"
built = "build/grade1000lp_eco4/views/moberly_rmc.lef"

[[rebuilt]]
committed = "views/2.3/moberly_rmc_ss.lib"
built = "build/grade1000lp_eco4/views/moberly_rmc_ss.lib"

[[rebuilt]]
committed = "views/2.3/moberly_rmc_ff.lib"
built = "build/grade1000lp_eco4/views/moberly_rmc_ff.lib"

# The restart faults of release 1.5, planted in this configuration's own
# source copy: each locked patch is applied with its folder changed to ours.
[[fault]]
name = "stall_restart_late"
build = "sh scripts/plant_fault.sh tests/faults/stall_restart_late.patch build/grade900lp_eco2 build/grade1000lp_eco4"
fails = "bench"

[[fault]]
name = "stall_restart_bit0_cleared"
build = "sh scripts/plant_fault.sh tests/faults/stall_restart_bit0_cleared.patch build/grade900lp_eco2 build/grade1000lp_eco4"
fails = "bench"

[[fault]]
name = "stall_restart_writes_only"
build = "sh scripts/plant_fault.sh tests/faults/stall_restart_writes_only.patch build/grade900lp_eco2 build/grade1000lp_eco4"
fails = "bench"

[[fault]]
name = "stall_restart_wrong_counter"
build = "sh scripts/plant_fault.sh tests/faults/stall_restart_wrong_counter.patch build/grade900lp_eco2 build/grade1000lp_eco4"
fails = "bench"

# The marker admission of release 2.2, in this configuration's own copy.
[[fault]]
name = "marker_admission_removed"
build = "sh scripts/plant_fault.sh tests/faults/marker_admission_removed.patch build/grade1000lp_eco3 build/grade1000lp_eco4"
fails = "bench"

[[fault]]
name = "marker_admission_no_transfer"
build = "sh scripts/plant_fault.sh tests/faults/marker_admission_no_transfer.patch build/grade1000lp_eco3 build/grade1000lp_eco4"
fails = "bench"

[[fault]]
name = "refit_pass_end_early"
build = "sh scripts/plant_fault.sh tests/faults/refit_pass_end_early.patch build/grade1000lp_eco3 build/grade1000lp_eco4"
fails = "bench"

# The reset entry of release 2.3, in this configuration's own copy.
[[fault]]
name = "reset_readies_late"
build = "sh scripts/plant_fault.sh tests/faults/reset_readies_late.patch build/grade1000lp_eco4 build/grade1000lp_eco4"
fails = "bench"

[[fault]]
name = "reset_scale_valid_late"
build = "sh scripts/plant_fault.sh tests/faults/reset_scale_valid_late.patch build/grade1000lp_eco4 build/grade1000lp_eco4"
fails = "bench"

[[fault]]
name = "reset_early_from_second_stage"
build = "sh scripts/plant_fault.sh tests/faults/reset_early_from_second_stage.patch build/grade1000lp_eco4 build/grade1000lp_eco4"
fails = "bench"
