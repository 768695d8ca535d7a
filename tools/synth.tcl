set build_dir [lindex $argv 0]
set flavors [lrange $argv 1 end]
set root [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units (ps
# and fF). The macro view is in ns and pF.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor $flavors {
    read_liberty {*}[lsort [glob $nldm/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*]]
}
read_liberty $nldm/fakeregfile_128x64.lib

# Cells the platform bars from layout, flops without a scan twin, and the scan
# flops themselves, which the layout swaps in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* SDF*}

# DESIGN RULES
set_design_rules -same_polarity

# Each lane band has its own stall register and its own init word register,
# which all load the same value. They exist so that the net to each band's
# enables stays inside that band, and synthesis would otherwise merge them.
set_register_policy keep
set_keep_registers

# RTL
read_rtl -top moberly_rmc {*}[lsort [glob $root/rtl/*.sv]]
link_design

# Clock gates are kept as instantiated, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_L" *]

# Register enables become clock gates near the leaves. Registers already
# behind a lane's stall gate get none, which keeps the tree to one level of
# gates.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -not_behind_gates

# CONSTRAINTS
set sdc_file [expr {[info exists ::env(SYNTH_SDC)] ? $::env(SYNTH_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff -read_dir $root/constraints $root/$sdc_file

# SYNTHESIS
file delete -force $build_dir/stages
file mkdir $build_dir/reports
synthesize -stages $build_dir/stages

# REPORTS
report_results > $build_dir/reports/results.txt
report_cell_usage > $build_dir/reports/cells.txt
report_checks -path_count 10 > $build_dir/reports/paths.txt
report_checks -path_count 10 -format end > $build_dir/reports/endpoints.txt
report_estimate -path_count 4 > $build_dir/reports/estimate.txt
write_register_record $build_dir/reports/registers.tsv

# NETLIST
write_netlist $build_dir/moberly_rmc.v
