include = "signoff/moberly_rmc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/moberly_rmc.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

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

[[rebuilt]]
committed = "views/moberly_rmc.lef"
built = "build/views/moberly_rmc.lef"

[[rebuilt]]
committed = "views/moberly_rmc_ss.lib"
built = "build/views/moberly_rmc_ss.lib"

[[rebuilt]]
committed = "views/moberly_rmc_ff.lib"
built = "build/views/moberly_rmc_ff.lib"
