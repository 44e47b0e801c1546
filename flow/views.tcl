source flow/common.tcl
set clock_tree_built 1

# REVISION AND CORNER
# One corner a session, because with both loaded the fast model keeps some slow figures (its minimum period).
set revision $::env(VIEW_REVISION)
set corner $::env(VIEW_CORNER)
if {$revision ni {clu eco}} {
    error "VIEW_REVISION must be clu or eco, not $revision"
}
if {$corner ni {slow fast}} {
    error "VIEW_CORNER must be slow or fast, not $corner"
}
set final_dir build/$revision/final
set views_dir build/$revision/views
file mkdir $views_dir

# DESIGN AT THIS CORNER
foreach lib [expr {$corner eq "slow" ? $lib_files : $fast_lib_files}] {
    read_liberty $lib
}
read_db $final_dir/$design_name.odb
# The functional constraints serve as they are: models written with and without their driving cell came out
# the same (2026-12-20).
read_constraints
read_spef $final_dir/${design_name}_$corner.spef
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib

# ABSTRACT AND CONSTRAINTS
# Both are the same at either corner, so the slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    write_sdc $views_dir/$design_name.sdc
}
