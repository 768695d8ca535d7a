# A layout from an .odb database, or from a DEF with the kit's LEFs.
proc read_layout {layout_file} {
    global tech_lef cell_lefs macro_lefs
    if {[file extension $layout_file] eq ".odb"} {
        read_db $layout_file
        return
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout_file
}
