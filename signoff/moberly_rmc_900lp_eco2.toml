include = "signoff/moberly_rmc_900lp_eco2.limits.toml"
name = "moberly_rmc_900lp_eco2"
design = "grade900lp_eco2/design.json"

[files]
synth = "build/grade900lp_eco2/synth/moberly_rmc.v"
def = "build/grade900lp_eco2/layout/final.def"
gds = "build/grade900lp_eco2/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/grade900/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade900/shift.sdc"]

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

# The counter restart is a metal-only change of release 1.4: the same cells
# in the same places, fill included, and the shapes of M5 to M9 and V4 to V9.
[frozen]
start = "build/grade900lp_spares/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "metal-only ECO on release 1.4: a wafer held at 1.4's base layers and upper masks takes it, and the abstract is 1.4's"

[[rebuilt]]
committed = "views/1.5/moberly_rmc.lef"
built = "build/grade900lp_eco2/views/moberly_rmc.lef"

[[rebuilt]]
committed = "views/1.5/moberly_rmc_ss.lib"
built = "build/grade900lp_eco2/views/moberly_rmc_ss.lib"

[[rebuilt]]
committed = "views/1.5/moberly_rmc_ff.lib"
built = "build/grade900lp_eco2/views/moberly_rmc_ff.lib"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# FAULTS OF THE RESTART
[[fault]]
patch = "tests/faults/stall_restart_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_restart_bit0_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_restart_writes_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stall_restart_wrong_counter.patch"
fails = "bench"
