source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
# The first revision's final folder, or another that FINAL_DIR names.
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/final"}]
read_def $final_dir/$design_name.def

# Cells, macros and signal wires, without fillers, the supply grid or pins, about 480 pixels wide.
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 480.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/* false} \
    $final_dir/layout.png
