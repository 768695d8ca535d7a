source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/place.def

# The grid hides the cells, so supply nets are left out of the picture.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $results_dir/place.png
