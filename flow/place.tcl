# Placement: first global placement, scan stitching by location, timing-driven
# placement with the chains in, design repair and legalization

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir checks.tcl]

# Synthesis buffers go, since placement buffers by distance. Every port that
# switches keeps a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# Nothing but the wrapper's register sits on a macro's read data
set_dont_touch [get_nets -of_objects [get_pins */u_mem/A_DOUT*]]

# First placement for the chain order
global_placement -density $place_density -random_seed $place_seed

set channel [open $layout_dir/synchronizers.txt r]
set synchronizers [split [string trim [read $channel]] "\n"]
close $channel
stitch_scan_chains $synchronizers

# Timing-driven placement from there, chains and scan_en tree included
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Flow checks
check_constrained
check_macros
check_supplies

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $layout_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} -digits 3 -corner slow >> $layout_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 -corner fast > $layout_dir/place_hold.rpt
write_failing_paths $layout_dir/place_failing.tsv
set figures [open $layout_dir/place.txt w]
puts $figures "setup worst slack, ns\t[format %.3f [worst_slack -max]]"
puts $figures "hold worst slack before the tree, ns\t[format %.3f [worst_slack -min]]"
puts $figures "setup TNS, ns\t[format %.3f [total_negative_slack -max]]"
puts $figures "cells\t[llength [[ord::get_db_block] getInsts]]"
close $figures
set density_stage place
source [file join $flow_dir band_density.tcl]

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog $layout_dir/place.v
