source flow/common.tcl
open_stage stitched

# REGIONS
# The tile, SRAM control and write root regions guide global placement only. The legalizer keeps every other
# cell out of a region, which pushed shared array logic to the region edges and would do the same to later
# tree and repair buffers, so the regions go before legalization.
foreach group [[block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
}

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# DESIGN RULES
estimate_parasitics -placement
# scan_en is a constant under these constraints; -case_ports still gives its net a buffer tree of its own.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
foreach tie $tie_outputs {
    repair_tie_fanout -separation 1.0 $tie
}

# LEGALIZATION
detailed_placement
optimize_mirroring
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/placed_setup.txt
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $reports/placed_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt

save_stage placed

# The placed netlist, scan chains included, for the equivalence proof of the placed design.
write_verilog $build_dir/placed.v
