# Post-route round on extracted wires, and the final database. An ECO asked for
# later runs here too, on the routed database, before the final checks.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir checks.tcl]
set block [ord::get_db_block]
set_extraction_rules_file $platform_dir/rcx_patterns.rules

repair_after_route $setup_margin $hold_margin

# Final checks
check_placement_legal
check_constrained
check_macros
check_supplies
set violations [router_violations $layout_dir/final_drc.rpt]
if {$violations} {
    error "eco: $violations router violations left"
}

# Timing on extracted wires
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $layout_dir/final_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 -corner slow >> $layout_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $layout_dir/final_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 -corner fast >> $layout_dir/final_hold.rpt
report_clock_latency -digits 3 > $layout_dir/final_latency.rpt
set figures [open $layout_dir/final.txt w]
puts $figures "setup worst slack, ns\t[format %.3f [worst_slack -max]]"
puts $figures "setup total negative slack, ns\t[format %.3f [total_negative_slack -max]]"
puts $figures "hold worst slack, ns\t[format %.3f [worst_slack -min]]"
puts $figures "router violations\t$violations"
puts $figures "cells\t[llength [$block getInsts]]"
close $figures

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
