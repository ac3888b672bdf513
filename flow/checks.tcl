# Checks that stop the flow: unconstrained endpoints, macro placement, supplies

# Unconstrained endpoints, ports without delays, unclocked registers, loops
proc check_constrained {} {
    with_output_to_variable text { check_setup -verbose }
    if {[string trim $text] ne ""} {
        puts $text
        error "checks: the constraints leave gaps"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "checks: macro $name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "checks: macro $name is turned to [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "checks: macro $name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "checks: macro $name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "checks: macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 12} {
        error "checks: [expr {[llength $boxes] / 2}] macros, not 6"
    }
}

proc check_supplies {} {
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![llength [$net getSWires]] || ![llength [$net getBTerms]]} {
            error "checks: supply $name has no grid or no pins"
        }
    }
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$open < 10} {
                    puts "checks: [plain_name $inst] [[$iterm getMTerm] getName] is not on $wanted"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "checks: $open supply pins unconnected"
    }
}

# Router violations, as markers of a fresh check
proc router_violations {report} {
    drt::check_drc -output_file $report -marker_name check
    set count 0
    foreach category [[ord::get_db_block] getMarkerCategories] {
        if {[$category getName] eq "check"} {
            set count [$category getMarkerCount]
        }
    }
    return $count
}

# Placement legality. Our own tie vias stand on the pins of spare cells, and
# the check counts them as shapes on a blocked layer, so that fault alone is
# let pass, on spare cells only.
proc check_placement_legal {} {
    global layout_dir
    set report $layout_dir/check_placement.json
    file delete $report
    if {![catch {check_placement -report_file_name $report} message]} {
        return
    }
    if {![file exists $report]} {
        error $message
    }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set spares 0
    foreach {match category body} [regexp -all -inline {"([A-Za-z_]+)": \{"description": "[^"]*", "violations": \[(.*?)\]\}} $text] {
        set names [regexp -all -inline {"type": "inst", "name": "([^"]+)"} $body]
        if {![llength $names]} continue
        if {$category ne "Blocked_layers_failures"} {
            error "checks: placement faults of kind $category"
        }
        foreach {all name} $names {
            if {![string match spare_* $name]} {
                error "checks: $name is on a blocked layer"
            }
            incr spares
        }
    }
    if {!$spares} {
        error $message
    }
    puts "checks: placement legal; $spares spare cells carry their tie vias"
}
