source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/placed.def

# Cells and macros only: no wires, supply grid or pins.
save_image -resolution 0.2 \
    -display_option {Nets/* false} \
    -display_option {Shape\ Types/Routing/* false} \
    -display_option {Misc/Instances/* false} \
    $build_dir/placement.png
