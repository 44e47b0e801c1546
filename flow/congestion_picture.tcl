source flow/settings.tcl

# The router of this picture is the open tool's own, run on the global-route DEF with the flow's layers and
# adjustments: a map of demand against capacity, not the flow's own overflow figures.
foreach lef $lef_files {
    read_lef $lef
}
read_def $build_dir/grt.def
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -resolution [expr {[ord::dbu_to_microns [$die dx]] / 800.0}] $build_dir/reports/congestion.png
exit
