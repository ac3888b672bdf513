# Worst setup and hold path through the output of each spare that an ECO
# used, in one mode at one corner, read from the hand-off views as sign-off
# reads the block (load_views in checks/common.tcl).
# Environment: PIC_VIEWS, PIC_CORNER (slow or fast), PIC_PATHS_MODE (func or
# shift), PIC_USED (the ECO's spares_used.txt).
# Run from the project root: openroad -no_init -exit runs/eco/spare_paths.tcl

set check_name spare_paths
source checks/common.tcl
set corner [env_or PIC_CORNER slow]
set mode [env_or PIC_PATHS_MODE func]
set views [load_views $corner]
if {$mode ne "func"} {
    set ::PIC_MODE $mode
    read_sdc [env_or PIC_SDC constraints/pic.sdc]
    read_spef [env_or PIC_VIEWS build/handoff]/pic_$corner.spef
}

set channel [open $::env(PIC_USED) r]
set used [split [string trim [read $channel]] "\n"]
close $channel

puts "spare paths, mode $mode, corner $corner, $views"
puts [format "%-22s %-16s %10s %10s" spare cell "setup ns" "hold ns"]
foreach name $used {
    set cell [get_cells $name]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set setup [get_property [lindex [find_timing_paths -through $output -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -through $output -path_delay min] 0] slack]
    puts [format "%-22s %-16s %10.3f %10.3f" $name [get_property $cell ref_name] $setup $hold]
}
