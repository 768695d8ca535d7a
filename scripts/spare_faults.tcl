source flow/settings.tcl
source scripts/read_layout.tcl
set layout_file [env_or_default SPARE_LAYOUT $results_dir/final.odb]
set fault [env_or_default SPARE_FAULT missing_island]
set island [env_or_default SPARE_FAULT_ISLAND 3_2]
set output_file [env_or_default SPARE_FAULT_OUTPUT ""]
if {$output_file eq ""} {
    error "SPARE_FAULT_OUTPUT names no file to write"
}

read_layout $layout_file
set block [ord::get_db_block]

set island_insts {}
foreach inst [$block getInsts] {
    if {[string match spare_${island}_* [$inst getName]]} {
        lappend island_insts $inst
    }
}
if {[llength $island_insts] == 0} {
    error "no spare island $island in $layout_file"
}

# The database refuses to edit a dont_touch cell or net, and the spare stage
# sets it on the combinational spares, the ties and the tie nets. It is
# cleared on this island alone.
foreach inst $island_insts {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND CLOCK}} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# FAULTS
switch $fault {
    missing_island {
        set nets {}
        foreach inst $island_insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        foreach inst $island_insts {
            odb::dbInst_destroy $inst
        }
        # Only the island's own nets are left empty, so the clock nets stay.
        foreach net [lsort -unique $nets] {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        puts "removed island $island: [llength $island_insts] cells"
    }
    open_input {
        set name spare_${island}_[lindex $spare_cells 0]0
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no $name in $layout_file"
        }
        set pin ""
        foreach iterm [$inst getITerms] {
            if {$pin eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set pin $iterm
            }
        }
        if {$pin eq ""} {
            error "$name has no connected input"
        }
        set net_name [[$pin getNet] getName]
        $pin disconnect
        puts "opened [$inst getName]/[[$pin getMTerm] getName], was on $net_name"
    }
    default {
        error "unknown fault '$fault', expected missing_island or open_input"
    }
}

file mkdir [file dirname $output_file]
if {[file extension $output_file] eq ".odb"} {
    write_db $output_file
} else {
    write_def $output_file
}
