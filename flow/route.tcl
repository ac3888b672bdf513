# Routing: global route with repair on its wires, antenna repair, detailed
# route on Metal1 to Metal5, fill

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir checks.tcl]
set block [ord::get_db_block]

# Global route. Metal2 and Metal3 carry the pin access under the cells, so
# they keep more room in hand than the layers above.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/route_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement_legal

# Detailed route
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
close_open_routes

# Held tie wiring of spare cells becomes ordinary routes of the same shapes
if {[info exists spare_plan]} {
    source [file join $flow_dir spares.tcl]
    tie_wiring_to_routes
}
filler_placement $fill_cells
global_connect

# Reports
set figures [open $layout_dir/route.txt w]
puts $figures "router violations\t[router_violations $layout_dir/route_drc_check.rpt]"
puts $figures "wiring faults\t[count_wiring_faults]"
close $figures
with_output_to_variable text { check_antennas }
set antennas [open $layout_dir/route_antennas.rpt w]
puts $antennas $text
close $antennas
set density_stage route
source [file join $flow_dir band_density.tcl]

write_db $layout_dir/route.odb
write_def $layout_dir/route.def
