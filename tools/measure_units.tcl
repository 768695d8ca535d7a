set source_dir [file normalize [lindex $argv 0]]
set build_dir [file normalize [lindex $argv 1]]
set flavors [lrange $argv 2 end]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor $flavors {
    read_liberty {*}[lsort [glob $nldm/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
}
read_liberty $nldm/fakeregfile_128x64.lib

# SETTINGS OF THE FLOW
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* SDF*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# UNITS
# Every unit keeps its border so that its cells can be counted. Logic is not
# optimised across the borders, so the total differs a little from the flat
# synthesis.
set_keep_hierarchy rmc_lane rmc_lane_staging rmc_ingress rmc_stall rmc_merge_queue rmc_accumulate \
    rmc_refit rmc_divider rmc_egress rmc_config rmc_reset_sync

# RTL
read_rtl -top moberly_rmc {*}[lsort [glob $source_dir/rtl/*.sv]]
link_design

set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L" *]
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -not_behind_gates

# CONSTRAINTS
read_sdc -read_dir /opt/signoff -read_dir $source_dir/constraints $source_dir/constraints/grade900/func.sdc

# SYNTHESIS
file mkdir $build_dir/reports
synthesize

# REPORTS
report_results > $build_dir/reports/results.txt
report_cell_usage > $build_dir/reports/cells.txt
write_netlist $build_dir/moberly_rmc_units.v
