set design_name moberly_rmc
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Every Vt of the kit's cells, then the SRAM macro. Cell Liberty goes first
# because the first library read sets the time unit (ps), and the macro's is
# in ns. The macro has a typical view only, so both corners read the same
# file.
suppress_msg 1212                         ;# timing groups on output pins
set process [string toupper $corner]
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $liberty_dir/asap7sc7p5t_[format $group $vt $process]
    }
}
read_liberty $liberty_dir/fakeregfile_128x64.lib

# HAND-OFF SET
read_verilog $handoff_dir/$design_name.v
link_design $design_name
read_spef $handoff_dir/${design_name}_$corner.spef
read_sdc $handoff_dir/${design_name}_$mode.sdc

# CHECKS
check_setup
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_tns -digits 3
report_wns -digits 3

# WORST SLACKS
puts [format "slacks %-6s %-6s %10.3f %10.3f" $mode $corner [worst_slack -max] [worst_slack -min]]
