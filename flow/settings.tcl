# PATHS
proc env_or_default {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design_name moberly_rmc
set platform_dir [env_or_default PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set results_dir [env_or_default RESULTS_DIR build/layout]
set reports_dir [env_or_default REPORTS_DIR $results_dir/reports]
set netlist_file [env_or_default SYNTH_NETLIST_FILES build/synth/moberly_rmc.v]
set constraints_dir [env_or_default CONSTRAINTS_DIR constraints]
set sdc_file [env_or_default SDC_FILE $constraints_dir/func.sdc]
set thread_count [env_or_default NUM_CORES 8]

# LIBRARIES
# Every Vt is read so that any mix from synthesis links. Cell Liberty goes
# first because the first library read sets the time unit (ps), and the
# macro's is in ns.
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L SL R}
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$macro_master.lef]

# The macro has a typical view only, so both corners read the same file and
# the SDC derates it.
set corner_liberty [dict create]
foreach {corner process} {ss SS ff FF tt TT} {
    set files {}
    foreach vt {LVT SLVT RVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
        }
    }
    lappend files $platform_dir/lib/NLDM/$macro_master.lib
    dict set corner_liberty $corner $files
}

# FLOORPLAN
set core_utilization 0.53
set core_aspect_ratio 1.5                 ;# height over width
set core_margin 2.16                      ;# die edge to core, 8 rows
set site_name asap7sc7p5t
set outline_step_x 0.432                  ;# 8 sites, 9 M5 tracks
set outline_step_y 2.16                   ;# 8 rows, 45 M4 tracks
set track_script $platform_dir/openRoad/make_tracks.tcl

# MACROS
set lane_count 4
set lane_pattern {^[^.]*lane[^0-9.]*([0-9]+)}  ;# first level of the hierarchy
set west_ram_pattern {*ram_low*}            ;# context index bit 8 clear
set spine_position 0.35                   ;# joint of the two columns, share of core width
set sums_ram_bottom 0.56                  ;# share of core height
set sram_stack_pitch ""                   ;# um, empty for one pair a band
set sram_stack_bottom 0.0                 ;# um, core edge to the lowest pair
set macro_grid_y 2.16                     ;# keeps the M4 pins on M4 tracks
set macro_grid_x 0.432

# The x halo is the pin escape channel. It applies to the unused sides too,
# which only face the other column or the core edge.
set macro_halo_x 4.32
set macro_halo_y 1.08

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer_west M4
set pin_layer_north M5
set pin_layer_south M5
set pin_pitch 0.192                       ;# 4 tracks on M4 and M5
set scale_pins_center 0.80                ;# share of core width
set cfg_pins_center 0.80
set scan_pins_center 0.50

# POWER GRID
set supply_pin_layer M9
set rail_width 0.018
set core_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set core_strap_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 1.5}
# M7 and M8 have half the M6 pitch, which puts an M7 pair over each spine
# column. M8 carries no signals.
set core_strap_m7 {width 0.544 spacing 0.096 pitch 5.4 offset 2.0}
set core_strap_m8 {width 1.6 spacing 1.0 pitch 5.4 offset 3.0}
set core_strap_m9 {width 1.6 spacing 1.0 pitch 10.8 offset 3.0}
set sram_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set sram_strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.5}
set cut_pitch_m6_m7 0.078
set row_end_strap_gap ""                  ;# um, halo edge to a row-end M5 pair, empty for none
set row_end_reach 1.0                     ;# um, farthest row end from a feeding pair
set cut_pitch_m8_m9 0.114

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M5-M7
set clock_wire_layer M5

# The platform gives the grid's top layers no resistance. These are the
# extraction rules' values, per micron.
set supply_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# SCAN
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_core_clock clk
set scan_config_clock cfg_clk
set scan_core_chains 16
set scan_stripe_height 2.16               ;# serpentine step inside a chain's stripe
set scan_gate_group 64                    ;# largest clock gate group kept together
set synchronizer_first_stage {*first_stage*}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L
set scan_enable_fanout 32
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_chain_file $results_dir/scan_chains.txt

# PLACEMENT
set place_density 0.65
set detail_place_input $results_dir/5_scan_stitch.odb
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_ASAP7_75t_R *_ASAP7_75t_SL}

# CLOCK TREE
set clock_ports {clk cfg_clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25                     ;# ps, with the tree's routing reserve
set clock_rule clock_trunk
set clock_rule_layers M5:M7
set clock_rule_spacing *2                 ;# the layers' own width, since cuts limit it
set clock_buffer_rule 0                   ;# 1 places the root and trunk on fed rails
set clock_root_target pin                 ;# pin, registers or fixed, with the rule
set clock_root_place {}                   ;# um, centre of the root buffer, when fixed
set clock_trunk_place {}                  ;# um, centre of the trunk buffer, when fixed

# SRAM CLOCK BRANCH
# The macros need 50 ps of hold on every input, so their clock pins take an
# earlier branch than the flops that drive them. The lead is buffer delay and
# is smallest at FF, where it is set. It comes to about 100 ps at SS. The
# least lead keeps 10 ps for what routing and extraction take off it.
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_lead_ff 60                       ;# ps, least at FF, taken midway between early and late

# A grade may hang each macro's branch on the root or trunk net by name
# (pattern and net, root or trunk) instead of by the lead search.
set sram_clock_nets {}

# A grade whose RTL gates each macro port's clock names the strong gate that
# takes the branch buffer's place. Empty: one ungated buffer a macro.
set sram_clock_gate ""

# TIMING REPAIR
set setup_margin 10                       ;# ps
set hold_margin 6                         ;# ps, what flat timing at the top costs a block
set setup_only_cells {}                   ;# freed for setup repair alone
set setup_only_barred {}                  ;# kept out of it even so
set recover_power 0                       ;# percent of paths, 0 for no recovery

# Setup repair may use cells that every other step leaves alone, so that
# only the paths that miss get them.
proc repair_setup {args} {
    global setup_only_cells setup_only_barred dont_use_cells
    if {[llength $setup_only_cells] > 0} {
        unset_dont_use $setup_only_cells
        set_dont_use $setup_only_barred
    }
    repair_timing -setup {*}$args
    if {[llength $setup_only_cells] > 0} {
        set_dont_use $dont_use_cells
    }
}

# GLOBAL ROUTE
set route_adjustment 0.25

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# GRADE
# A faster grade of the same macro changes some of the settings above in a
# file of its own.
set grade_settings [env_or_default FLOW_GRADE ""]
if {$grade_settings ne ""} {
    source $grade_settings
}
