proc check_supply_pins {} {
    global block
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        error "$open_pins supply pins are not connected"
    }
}

# The reset ports have no input delay, only a set_max_delay to the first stage
# of their synchronizers. Sign-off counts those stages as constrained and the
# router's timer does not, so a first stage fed from ports alone is passed.
proc check_endpoints {} {
    global synchronizer_first_stage
    with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
    set missing {}
    foreach line [split $report \n] {
        set pin [string trim $line]
        if {$pin eq "" || [string match Warning:* $pin]} {
            continue
        }
        if {[string match $synchronizer_first_stage $pin]} {
            set from_ports 1
            foreach start [get_fanin -to [get_pins $pin] -startpoints_only] {
                if {[get_ports -quiet [get_full_name $start]] eq ""} {
                    set from_ports 0
                }
            }
            if {$from_ports} {
                continue
            }
        }
        lappend missing $pin
    }
    if {[llength $missing] > 0} {
        puts [join $missing \n]
        error "[llength $missing] unconstrained endpoints"
    }
}

# Routes in detail and stops the stage on any routing or antenna violation
# that is left.
proc route_and_check {drc_file antenna_file} {
    detailed_route -output_drc $drc_file -verbose 1
    set drc_report [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $drc_report]]
    close $drc_report
    if {$markers > 0} {
        error "$markers routing violations left, see $drc_file"
    }
    set antenna_count [check_antennas -report_file $antenna_file]
    if {$antenna_count > 0} {
        error "$antenna_count antenna violations, see $antenna_file"
    }
}
