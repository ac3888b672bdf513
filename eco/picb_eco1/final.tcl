# picb ECO 1: the spliced layout read back, checked, timed and written as the
# final database

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $::env(PIC_TOOL_HOOKS)
source [file join [file dirname [info script]] .. .. flow checks.tcl]
set layout_dir $::env(PIC_LAYOUT_DIR)
set_thread_count $::env(PIC_THREADS)

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}
define_corners {*}[dict keys $corner_cells]
dict for {corner cells} $corner_cells {
    read_liberty -corner $corner $pdk_ref/sg13g2_stdcell/lib/$cells.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${master}_[dict get $corner_macros $corner].lib
    }
}
read_def $layout_dir/eco.def
set block [ord::get_db_block]
set PIC_MODE flow
set clock_tree_built 1
read_sdc $::env(PIC_SDC)
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Legality, wiring and supplies
check_placement_legal
check_macros
check_supplies
set violations [router_violations $layout_dir/final_drc.rpt]
set faults [count_wiring_faults]
if {$violations} {
    error "eco: $violations router violations"
}

# Timing on extracted wires
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $layout_dir/final_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 -corner slow >> $layout_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $layout_dir/final_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 -corner fast >> $layout_dir/final_hold.rpt
report_clock_latency -digits 3 > $layout_dir/final_latency.rpt

# Paths through the new nets, at both corners
set new_nets {}
set channel [open $layout_dir/eco_changes.txt r]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "branch" && [lindex $line 1] eq [lindex $line 2]} {
        lappend new_nets [lindex $line 1]
    }
}
close $channel
set channel [open $layout_dir/eco_paths.rpt w]
foreach corner {slow fast} {
    foreach delay {max min} {
        puts $channel "== $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
        with_output_to_variable text {
            report_checks -path_delay $delay -through [get_nets $new_nets] -corner $corner -format full_clock_expanded -digits 3
        }
        puts $channel $text
    }
}
close $channel

set figures [open $layout_dir/final.txt w]
puts $figures "setup worst slack, ns\t[format %.3f [worst_slack -max]]"
puts $figures "setup total negative slack, ns\t[format %.3f [total_negative_slack -max]]"
puts $figures "hold worst slack, ns\t[format %.3f [worst_slack -min]]"
puts $figures "router violations\t$violations"
puts $figures "wiring faults\t$faults"
puts $figures "cells\t[llength [$block getInsts]]"
close $figures

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
