# Pins: west links and north control pins, in the order of pins.tcl
#
# Needs the macro rows of floorplan.tcl: samples_center, estimates_center,
# results_center and the logic column's east end, column_east.

source [file join $flow_dir pins.tcl]

set die [[ord::get_db_block] getDieArea]
set die_north [expr {[$die yMax] / 1000.0}]

# West edge: each group centred on the unit that it feeds
set centers [dict create samples $samples_center estimates $estimates_center results $results_center]
set track_y 0.48
foreach {group pins} $west_groups {
    set span [expr {([llength $pins] - 1) * $pin_pitch}]
    set y [expr {round(([dict get $centers $group] - $span / 2.0) / $track_y) * $track_y}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $west_pin_layer -location [list 0.0 $y] -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
    }
}

# North edge, west part: over the logic column, clear of row C
set north_pins [concat {*}[dict values $north_groups]]
set track_x 0.42
set north_start [expr {$core_inset + 10.0}]
set room [expr {$column_east - $north_start}]
set north_pitch [expr {min($pin_pitch, floor($room / [llength $north_pins] / $track_x) * $track_x)}]
if {$north_pitch < 2 * $track_x} {
    error "the north pins need [expr {[llength $north_pins] * 2 * $track_x}] um and the logic column has $room um"
}
set x [expr {round($north_start / $track_x) * $track_x}]
foreach pin $north_pins {
    place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_north] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# Pin-order file for the hand-off, edges as sections, south to north and west to east
set order [open $layout_dir/pic.pins w]
puts $order "#W"
foreach {group pins} $west_groups {
    foreach pin $pins {
        puts $order $pin
    }
}
puts $order "#N"
foreach pin $north_pins {
    puts $order $pin
}
close $order
