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

# Where a configuration sets read_registers_at_pins, each read register is
# placed and locked in the rows just outside its macro's pin halo, in the
# order of its pins, before the first placement
proc place_read_registers {} {
    global pin_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        set pins_north [expr {[$macro getOrient] eq "MX"}]
        set halo [expr {round($pin_halo * $dbu)}]
        set edge [expr {$pins_north ? [$box yMax] + $halo : [$box yMin] - $halo}]

        # Rows beside the halo, nearest first
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {$pins_north && [$row_box yMin] >= $edge} {
                lappend rows [list [expr {[$row_box yMin] - $edge}] $row]
            } elseif {!$pins_north && [$row_box yMax] <= $edge} {
                lappend rows [list [expr {$edge - [$row_box yMax]}] $row]
            }
        }
        set rows [lmap item [lsort -integer -index 0 $rows] { lindex $item 1 }]

        # Registers in the order of their pins
        set registers {}
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend registers [list [[$iterm getBBox] xCenter] [$sink getInst]]
                }
            }
        }
        set registers [lsort -integer -index 0 $registers]

        # Each register goes where it lands nearest its pin: in pin order, into
        # whichever of the first rows leaves it closest, west to east in each
        set cursors [lrepeat [llength $rows] [$box xMin]]
        foreach item $registers {
            lassign $item pin_x register
            set width [[$register getMaster] getWidth]
            set best ""
            for {set index 0} {$index < [llength $rows]} {incr index} {
                set row [lindex $rows $index]
                set row_box [$row getBBox]
                set site [[$row getSite] getWidth]
                set x [expr {max([lindex $cursors $index], $pin_x - $width / 2, [$row_box xMin])}]
                set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
                if {$x + $width > [$row_box xMax]} continue
                set cost [expr {abs($x + $width / 2 - $pin_x) + abs([$row_box yMin] - $edge)}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $index $x]
                }
                if {abs([$row_box yMin] - $edge) > $cost} break
            }
            if {$best eq ""} {
                error "place: no row left for the read registers of [$macro getName]"
            }
            lassign $best cost index x
            set row [lindex $rows $index]
            $register setOrient [$row getOrient]
            $register setLocation $x [[$row getBBox] yMin]
            $register setPlacementStatus LOCKED
            lset cursors $index [expr {$x + $width}]
        }
    }
}
if {[info exists read_registers_at_pins] && $read_registers_at_pins} {
    place_read_registers
}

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
check_placement_legal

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
