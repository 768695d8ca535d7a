source flow/settings.tcl
set picture_def [env_or_default PICTURE_DEF $results_dir/final.def]
set picture_file [env_or_default PICTURE_FILE $results_dir/islands.png]
set picture_width [env_or_default PICTURE_WIDTH 700]
set cell_list [env_or_default PICTURE_CELLS $spare_list_file]
set net_list [env_or_default PICTURE_NETS ""]
set cell_group 3                          ;# magenta
set net_group 1                           ;# yellow

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $picture_def
set block [ord::get_db_block]

# Names from the first column of a list file, without its header line,
# blank lines and comments. Every name must be in the layout.
proc listed_names {path kind} {
    if {![file readable $path]} {
        error "no $kind list $path"
    }
    set handle [open $path]
    set names {}
    foreach line [split [read $handle] \n] {
        set name [lindex [string trim $line] 0]
        if {$name eq "" || [string match #* $name] || $name eq "instance" || $name eq "net"} {
            continue
        }
        lappend names $name
    }
    close $handle
    if {[llength $names] == 0} {
        error "the $kind list $path names nothing"
    }
    return $names
}

# SPARE CELLS
set cells [listed_names $cell_list cell]
set missing {}
foreach name $cells {
    if {[$block findInst $name] eq "NULL"} {
        lappend missing $name
        continue
    }
    gui::highlight_inst $name $cell_group
}
if {[llength $missing] > 0} {
    error "[llength $missing] listed cells are not in $picture_def: [join [lrange $missing 0 4] {, }]"
}
puts "picture: [llength $cells] cells from $cell_list"

# HIGHLIGHTED NETS
if {$net_list ne ""} {
    set nets [listed_names $net_list net]
    foreach name $nets {
        if {[$block findNet $name] eq "NULL"} {
            lappend missing $name
            continue
        }
        gui::highlight_net $name $net_group
    }
    if {[llength $missing] > 0} {
        error "[llength $missing] listed nets are not in $picture_def: [join [lrange $missing 0 4] {, }]"
    }
    puts "picture: [llength $nets] nets from $net_list"
}

# PICTURE
# Routing, the grid and the physical cells cover the logic cells, so the
# picture holds the cells, the macros and the highlighted nets only.
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($corner) / $dbu}}]
save_image -area $area -width $picture_width $picture_file
if {![file exists $picture_file]} {
    error "no picture written to $picture_file"
}
