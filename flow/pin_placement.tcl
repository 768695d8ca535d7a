set die [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set tech [$db getTech]

proc bus_bits {bus msb lsb} {
    set names {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Places a group of ports along one edge, on the layer's tracks, first port at
# the north or west end, with the group centred on the given coordinate.
proc place_pin_group {ports edge layer_name center} {
    global block tech pin_pitch die_x0 die_y0 die_x1 die_y1 dbu
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set track_origin [expr {double([lindex $tracks 0]) / $dbu}]
    set track_step [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    set span [expr {([llength $ports] - 1) * $pin_pitch}]
    if {$edge in {west east}} {
        set start [expr {$center + $span / 2}]
        set step [expr {-$pin_pitch}]
    } else {
        set start [expr {$center - $span / 2}]
        set step $pin_pitch
    }
    set start [expr {$track_origin + round(($start - $track_origin) / $track_step) * $track_step}]
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "port $port is missing"
        }
        switch $edge {
            west  {set location [list $die_x0 $start]}
            east  {set location [list $die_x1 $start]}
            south {set location [list $start $die_y0]}
            north {set location [list $start $die_y1]}
        }
        place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
        set start [expr {$start + $step}]
    }
}

# WEST: BIN SLOTS BY LANE BAND
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set ports [concat [list "bin_lane_valid\[$lane\]"] \
        [bus_bits bin_slot [expr {36 * $lane + 35}] [expr {36 * $lane}]]]
    place_pin_group $ports west $pin_layer_west [expr {$core_y1 - ($lane + 0.5) * $band_height}]
}

# WEST: INIT, VECTOR CONTROL, CLOCK AND RESET
# rst_n sits next to clk, so the core reset synchronizer lands near the clock
# root at mid height and its output reaches the four bands alike.
set ports [concat [bus_bits init_word 63 0] [bus_bits init_lane_mask [expr {$lane_count - 1}] 0] \
    init_valid init_ready clk rst_n bin_valid bin_ready bin_picture_end]
set clock_offset [expr {([llength $ports] - 1) / 2.0 - [lsearch $ports clk]}]
place_pin_group $ports west $pin_layer_west \
    [expr {($die_y0 + $die_y1) / 2 - $clock_offset * $pin_pitch}]

# NORTH: SCALE EGRESS
set ports [concat scale_valid scale_ready [bus_bits scale_bucket 6 0] [bus_bits scale_value 11 0]]
place_pin_group $ports north $pin_layer_north [expr {$core_x0 + $scale_pins_center * $core_width}]

# SOUTH: REGISTER PORT
set ports [concat [bus_bits cfg_wdata 31 0] [bus_bits cfg_addr 3 0] cfg_write cfg_req \
    cfg_clk cfg_rst_n cfg_ack [bus_bits cfg_rdata 31 0]]
place_pin_group $ports south $pin_layer_south [expr {$core_x0 + $cfg_pins_center * $core_width}]

# SOUTH: SCAN
set ports [list scan_en]
for {set chain 0} {$chain <= $scan_core_chains} {incr chain} {
    lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_group $ports south $pin_layer_south [expr {$core_x0 + $scan_pins_center * $core_width}]

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
