source flow/settings.tcl
set picture_def [env_or_default PICTURE_DEF $results_dir/place.def]
set picture_file [env_or_default PICTURE_FILE $results_dir/place.png]
set picture_width [env_or_default PICTURE_WIDTH 1200]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $picture_def

# The grid hides the cells, so supply nets are left out of the picture.
save_image -width $picture_width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $picture_file
