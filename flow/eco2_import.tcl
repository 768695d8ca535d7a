source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_spliced_def
set block [ord::get_db_block]

# DONT_TOUCH
set flag_file [open $eco_dont_touch_list]
set flagged 0
while {[gets $flag_file line] >= 0} {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "eco import: $kind $name is not in the spliced layout"
    }
    $object setDoNotTouch 1
    incr flagged
}
close $flag_file
puts "eco import: dont_touch on $flagged instances and nets"

write_db $eco_import_db
