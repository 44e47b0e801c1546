source flow/common.tcl
set clock_tree_built 1
open_corner_stage route
set final_dir $build_dir/final
file mkdir $final_dir

# FILL
# Plain fillers only, since decap cells added after routing can break spacing to the wires. Taps stay.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# FINAL VIEWS
# Database and DEF go out before extraction, which drops the router's patches. The netlist leaves out the
# fillers and taps, which have no signal pins.
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $final_dir/$design_name.v

# PARASITICS
# The kit's extraction rules have a single model, so the slow and the fast SPEF differ only in their name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $final_dir/${design_name}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/${design_name}_$corner.spef
}
report_stage final
