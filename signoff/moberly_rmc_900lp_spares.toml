include = "signoff/moberly_rmc_900lp_spares.limits.toml"
name = "moberly_rmc_900lp_spares"
design = "grade900lp_spares/design.json"

[files]
synth = "build/grade900lp_spares/synth/moberly_rmc.v"
def = "build/grade900lp_spares/layout/final.def"
gds = "build/grade900lp_spares/layout/final.gds"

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

# The spare-cell base is release 1.3 laid out again with islands of spare
# cells, on the same die. Only what the chip floorplan sees is kept: ports,
# pins, their order and the outline.
[frozen]
start = "build/grade900lp/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in for releases 1.3, 1.2 and 1.1: the same die, pins and pin order, with spare cells placed into a new layout"

[[rebuilt]]
committed = "views/1.4/moberly_rmc.lef"
built = "build/grade900lp_spares/views/moberly_rmc.lef"

[[rebuilt]]
committed = "views/1.4/moberly_rmc_ss.lib"
built = "build/grade900lp_spares/views/moberly_rmc_ss.lib"

[[rebuilt]]
committed = "views/1.4/moberly_rmc_ff.lib"
built = "build/grade900lp_spares/views/moberly_rmc_ff.lib"
