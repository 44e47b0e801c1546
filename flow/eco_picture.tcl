source flow/settings.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def build/eco/final/$design_name.def

# The late change's cells in the highlight colour, over the cells and macros without wires.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_* $name] || [string match *_iteration* $name]} {
        gui::highlight_inst $name 0
    }
}
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution [expr {[ord::dbu_to_microns [$die dx]] / 480.0}] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/* false} \
    build/eco/final/change.png
exit
