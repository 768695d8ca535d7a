include = "signoff/moberly_rmc_eco1.limits.toml"
name = "moberly_rmc_eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth/moberly_rmc.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[goal]]
figure = "bench_marker_to_last_scale_max"
max = 1200

# The ECO starts from the routed and filled 1.0 layout. It is a functional
# change made of new cells and rewired pins, so the netlist and logic kinds
# are not kept, and it adds cells, so base_layers is not kept either. Fill is
# taken out where the new cells go and the gaps are filled again, but the
# check counts no fill cell in placement or in its figures, and an except
# that matches no change fails, so fill has no entry here.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_accumulate.sums_saturated*", "u_config.saturation*"]
reason = "the four new flops of the saturation register are new sinks of the clk tree"

# Bounds at twice the planned patch of 268 cells, none removed, and 604 nets
# (268 new and 336 of release 1.0 rewired).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 536

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1208

[[rebuilt]]
committed = "views/1.1/moberly_rmc.lef"
built = "build/eco1/views/moberly_rmc.lef"

[[rebuilt]]
committed = "views/1.1/moberly_rmc_ss.lib"
built = "build/eco1/views/moberly_rmc_ss.lib"

[[rebuilt]]
committed = "views/1.1/moberly_rmc_ff.lib"
built = "build/eco1/views/moberly_rmc_ff.lib"
