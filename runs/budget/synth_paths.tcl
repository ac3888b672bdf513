# Setup slack of every endpoint of a synthesized netlist at the slow corner,
# with ideal clocks and no wires, in the path-table format of sign-off's
# sta.tsv. PIC_NETLIST names the netlist, PIC_PATHS the table written.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$macro.lef
}
read_liberty $pdk_ref/sg13g2_stdcell/lib/[dict get $corner_cells slow].lib
foreach macro $macro_masters {
    read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $corner_macros slow].lib
}
read_verilog $::env(PIC_NETLIST)
link_design pic

set PIC_MODE func
read_sdc constraints/pic.sdc

set table [open $::env(PIC_PATHS) w]
puts $table "clock\tclk\t[get_property [get_clocks clk] period]"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $table [format "slack\tmax\tsetup\t0\t%.6f\t%s\t%s" [get_property $path slack] $end $start]
}
close $table
