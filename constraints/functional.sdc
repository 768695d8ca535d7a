# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# MODE
# Scan enable is held low in functional mode, so the scan flops take their
# functional data and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES
source [file join [file dirname [info script]] boundary.sdc]

# PORT BUDGETS
# The west and scan ports get 40% of the core period and the north ports 50%,
# rounded up to the picosecond so that no budget falls under its share.
set west_budget [expr {($core_period * 2 + 4) / 5}]
set north_budget [expr {($core_period + 1) / 2}]

# BIN AND INIT PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set west_inputs [get_ports -filter "direction == input" {bin_* init_*}]
set west_outputs [get_ports -filter "direction == output" {bin_* init_*}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# SCALE PORTS
set_input_delay {*}$outside -max $north_budget [get_ports scale_ready]
set_input_delay {*}$outside -min 0 [get_ports scale_ready]
set_output_delay {*}$outside -max $north_budget [get_ports {scale_valid scale_bucket* scale_value*}]
set_output_delay {*}$outside -min 0 [get_ports {scale_valid scale_bucket* scale_value*}]

# SCAN PORTS ON CLK
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max $west_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$outside -max $west_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# REGISTER PORT
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# SCAN PORTS ON CFG_CLK
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]

# RESETS
# rst_n and cfg_rst_n are asynchronous and reach only the first flop of their
# reset synchronizers. One period of the capturing clock bounds the wire, and
# hold is not checked because the first stage may go metastable anyway.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLK AND CFG_CLK CROSSINGS
# The register handshake is the only traffic between the clocks. Request and
# acknowledge pass two-flop synchronizers, and the held address, write data and
# read data are stable for the whole four-phase handshake. A bound of one
# destination period keeps each crossing within one synchronizer sample.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
