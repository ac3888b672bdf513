# picw's pins from its pin-order file: the links on the north edge over the
# channels of row T that they cross, the rest on the west edge beside the
# middle band
#
# Needs the figures of picw_floorplan.tcl: channel_centres and middle_centre.

set die [[ord::get_db_block] getDieArea]
set die_north [expr {[$die yMax] / 1000.0}]

# Pin-order file: #W south to north, #N west to east
set sections [dict create]
set side ""
set channel [open $pin_order_file r]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^#([NSEW])$} $line -> side]} {
        dict set sections $side {}
        continue
    }
    if {$side eq "" || [[ord::get_db_block] findBTerm $line] eq "NULL"} {
        error "pins: '$line' in $pin_order_file is no port of the block"
    }
    dict lappend sections $side $line
}
close $channel
if {[lsort [dict keys $sections]] ne {N W}} {
    error "pins: $pin_order_file has sections [dict keys $sections], not N and W"
}
set listed [llength [concat {*}[dict values $sections]]]
set ports [llength [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1}
}]]
if {$listed != $ports} {
    error "pins: $pin_order_file lists $listed ports of the block's $ports"
}

# West edge: one run centred on the middle band
set track_y 0.48
set west_pins [dict get $sections W]
set span [expr {([llength $west_pins] - 1) * $pin_pitch}]
set y [expr {round(($middle_centre - $span / 2.0) / $track_y) * $track_y}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0.0 $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
}

# North edge: each link centred over its channel, kept in order and inside
# the core's span
set track_x 0.42
set links {smp_ west est_ centre acc_ east}
set runs {}
foreach {prefix channel_name} $links {
    set pins [lsearch -all -inline -glob [dict get $sections N] $prefix*]
    set span [expr {([llength $pins] - 1) * $pin_pitch}]
    lappend runs [list [expr {[dict get $channel_centres $channel_name] - $span / 2.0}] $span $pins]
}
if {[llength [concat {*}[lmap run $runs {lindex $run 2}]]] != [llength [dict get $sections N]]} {
    error "pins: the north section holds pins of no link"
}
set west_limit [expr {$core_west + 10.0}]
set east_limit [expr {$core_east - 10.0}]
set starts {}
set reach $west_limit
foreach run $runs {
    lassign $run start span
    set start [expr {max($start, $reach)}]
    lappend starts $start
    set reach [expr {$start + $span + 2 * $pin_pitch}]
}
set reach $east_limit
for {set index [expr {[llength $runs] - 1}]} {$index >= 0} {incr index -1} {
    set span [lindex $runs $index 1]
    set start [expr {min([lindex $starts $index], $reach - $span)}]
    lset starts $index $start
    set reach [expr {$start - 2 * $pin_pitch}]
}
if {[lindex $starts 0] < $west_limit} {
    error "pins: the north links need more than the core's width"
}
foreach run $runs start $starts {
    set x [expr {round($start / $track_x) * $track_x}]
    foreach pin [lindex $run 2] {
        place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_north] -force_to_die_boundary
        set x [expr {$x + $pin_pitch}]
    }
}

# Pin-order file for the hand-off
file copy -force $pin_order_file $layout_dir/pic.pins
