# Setup and hold slack at the enable of every clock gate, from the hand-off
# netlist and one corner's SPEF, timed as the own checks time the block.
# Environment: PIC_VIEWS (hand-off views), PIC_CORNER (slow or fast),
# PIC_GATE_REPORT (output table).
# Run from the project root: openroad -no_init -exit runs/power/gate_checks.tcl

set check_name gate_checks
source checks/common.tcl

set corner [env_or PIC_CORNER slow]
puts "gate_checks: [load_views $corner]"
set report [open [env_or PIC_GATE_REPORT build/gate_checks_$corner.tsv] w]
puts $report "gate\tsetup_ns\thold_ns"
set worst_setup ""
set worst_hold ""
set count 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} continue
    set name [get_full_name $cell]
    if {[string match spare_* $name]} continue
    set pin [get_pins $name/GATE]
    set setup [lindex [get_property $pin slack_max] 0]
    set hold [lindex [get_property $pin slack_min] 0]
    if {$setup eq "" || $hold eq "" || $setup eq "INF" || $hold eq "INF"} {
        verdict 0 "$name/GATE has no timed check"
    }
    puts $report [format "%s\t%.3f\t%.3f" $name $setup $hold]
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup $name] }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold $name] }
    incr count
}
close $report
verdict [expr {[lindex $worst_setup 0] >= 0 && [lindex $worst_hold 0] >= 0}] \
    [format "%d gates at %s: least setup %.3f ns (%s), least hold %.3f ns (%s)" $count $corner \
        [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
