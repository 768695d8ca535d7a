# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# MODE
# Scan enable is held high during shift, so every flop loads its scan input
# and every clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES
source [file join [file dirname [info script]] boundary.sdc]

# PORTS ON CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_ports [concat {bin_* init_* scale_* scan_en} $core_scan_in $core_scan_out]
set core_inputs [get_ports -filter "direction == input" $core_ports]
set core_outputs [get_ports -filter "direction == output" $core_ports]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# PORTS ON CFG_CLK
set outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[16]}]
set register_outputs [get_ports {cfg_ack cfg_rdata* scan_out[16]}]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# RESETS
# rst_n and cfg_rst_n are asynchronous and reach only the first flop of their
# reset synchronizers. One period of the capturing clock bounds the wire, and
# hold is not checked because the first stage may go metastable anyway.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLK AND CFG_CLK CROSSINGS
# The two clocks stay asynchronous during shift. Only the handshake crosses
# between them, through synchronizers and held registers, so one destination
# period bounds each crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
