proc sta_name {object} {
    return [string map {\\ {}} [$object getName]]
}

# Rising edge arrival at a pin in one scene: early, late, or midway between
# them as the port budgets count it.
proc clock_arrival {pin scene side} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin] in $scene"
    }
    return [dict get [dict create early $early late $late mid [expr {($early + $late) / 2}]] $side]
}

# Clock nets from a clock pin back to the port, nearest first, each with the
# pin that drives it and that pin's cell (both empty for the port).
proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend path [list $net {} {}]
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        lappend path [list $net "[sta_name $inst]/[[$driver getMTerm] getName]" $master_name]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock path of [sta_name [$iterm getInst]] passes $master_name"
        }
    }
    return $path
}

# Register clock pins that launch into a macro's inputs.
proc macro_launch_pins {inst} {
    global sram_clock_pins
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin_name ni $sram_clock_pins} {
            lappend inputs [get_pins "[sta_name $inst]/$pin_name"]
        }
    }
    set launch_pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend launch_pins $pin
        }
    }
    if {[llength $launch_pins] == 0} {
        error "no register launches into [sta_name $inst]"
    }
    return $launch_pins
}

# How far a macro's clock leads its earliest launching flop in one scene.
# Behind a gate on each port the two clock pins differ, and the later one
# counts.
proc sram_lead {inst scene} {
    global sram_clock_pins sram_clock_gate
    set launch [tcl::mathfunc::min {*}[lmap pin [macro_launch_pins $inst] {clock_arrival $pin $scene mid}]]
    set capture_pins [expr {$sram_clock_gate eq "" ? [lrange $sram_clock_pins 0 0] : $sram_clock_pins}]
    set capture [tcl::mathfunc::max {*}[lmap pin_name $capture_pins {
        clock_arrival [get_pins "[sta_name $inst]/$pin_name"] $scene mid
    }]]
    return [expr {$launch - $capture}]
}
