# Steps that only the place-and-route tool has, under the names that the
# layout scripts in flow/ call

proc repair_after_route {setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -rounds 3
}

proc close_open_routes {} {
    finish_route
}

proc count_wiring_faults {} {
    check_wiring
}

proc write_failing_paths {file} {
    report_failing_paths -format tsv -file $file -scene slow
}
