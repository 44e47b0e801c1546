source flow/common.tcl
set clock_tree_built 1
open_corner_stage cts
set reports $build_dir/reports
file mkdir $reports

# The router writes a congestion report only when some gcell edge overflows, so a report stops the stage.
proc check_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "global routing overflows, see $report"
    }
}

# GLOBAL ROUTE
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt $reports/congestion_incremental.rpt
global_route -guide_file $build_dir/route.guide -congestion_report_file $reports/congestion.rpt -verbose
check_overflow $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage grt
save_stage grt

# REPAIR
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold -global_routing
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
# The incremental router reroutes only the nets around an overflow, in a few passes. Where an edge still
# overflows, every net is routed globally again with the same adjustments, which left no overflow before the
# repair; what overflows then stops the stage. A layout without overflow here is not routed again.
if {[file exists $reports/congestion_repaired.rpt] && [file size $reports/congestion_repaired.rpt] > 0} {
    file rename -force $reports/congestion_repaired.rpt $reports/congestion_incremental.rpt
    # the earlier route's markers would otherwise stand in the new report
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL" && $markers ne ""} {
        odb::dbMarkerCategory_destroy $markers
    }
    global_route -guide_file $build_dir/route.guide -congestion_report_file $reports/congestion_repaired.rpt -verbose
}
check_overflow $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage grt_repaired

# DETAILED ROUTE
# A route that ends with violations after route_iterations passes has not converged and stops the stage.
proc route_in_detail {} {
    set report $::build_dir/reports/route_drc.rpt
    detailed_route -output_drc $report -droute_end_iter $::route_iterations -verbose 1
    set violations [regexp -all -line {^\s*violation type} [read [set file [open $report]]]]
    close $file
    if {$violations} {
        error "$violations routing violations left, see $report"
    }
}
route_in_detail

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check should find nothing. Whatever it finds is repaired
# and routed again once, and what is left stops the stage.
if {[check_antennas -report_file $reports/antennas.txt]} {
    repair_antennas
    route_in_detail
}
set antennas [check_antennas -report_file $reports/antennas.txt]
if {$antennas} {
    error "$antennas antenna violations after detailed routing"
}
save_stage route

# REPORTS
# Extraction drops the router's patches, so it comes after the database is written.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}

# SCAN ENABLE
# The constraints hold scan_en at 0, and the timer then gives its nets no slew, so no repair above has seen
# them. Timed from clk on the extracted wires, a net over its limit is repaired in place: new buffers take
# free sites and only the changed nets are routed again.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
set violations [sta::max_slew_violation_count]
puts "Slew limits broken with scan_en timed: $violations"
if {$violations} {
    begin_change
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    puts "Scan enable repaired: [finish_change]"
    check_placement
    save_stage route
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build_dir/route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/route.spef
    }
    set violations [sta::max_slew_violation_count]
    if {$violations} {
        error "$violations slew limits still broken after the scan enable repair"
    }
}
read_constraints
report_stage route
