# Port slacks of the wrapper around the block, flat or with a Liberty view in its place
#
# PIC_TIMING_KIND flat reads the timing copy of the final netlist and the
# wrapper's SPEF, view reads PIC_TIMING_VIEW (with PIC_TIMING_VIEW_MIN for
# min analysis where given). PIC_TIMING_PORTS lists "port clock direction"
# lines; each gets its worst setup and hold slack on that clock in
# PIC_TIMING_OUT. A flat run also times the ports again with a real driver
# on every input, and once more as sign-off does: its drivers and derates,
# and the port delays from the hand-off SDC's reference pins.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : ""}]
source [file join $flow_dir settings.tcl]
set kind $::env(PIC_TIMING_KIND)
set corner $::env(PIC_TIMING_CORNER)
set work $::env(PIC_TIMING_DIR)

# Libraries and netlist
if {$kind eq "flat"} {
    read_liberty $pdk_ref/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
    foreach master $macro_masters {
        read_liberty $pdk_ref/sg13g2_sram/lib/${master}_[dict get $corner_macros $corner].lib
    }
    read_verilog $work/pic_timing.v
} else {
    read_liberty -max $::env(PIC_TIMING_VIEW)
    if {[info exists ::env(PIC_TIMING_VIEW_MIN)]} {
        read_liberty -min $::env(PIC_TIMING_VIEW_MIN)
    }
}
read_verilog $work/pic_wrap.v
link_design pic_wrap

# Parasitics
if {$kind eq "flat"} {
    read_spef $work/pic_wrap_$corner.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        puts "views_timing: FAIL parasitics not complete on the flat wrapper: $annotation"
        exit 1
    }

    # Spare cells' outputs drive nothing and have no parasitics
    set unannotated 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
        if {[llength $loads] > 0} {
            puts "views_timing: FAIL $name drives [llength $loads] pins and has no parasitics"
            exit 1
        }
        incr unannotated
    }
    if {![regexp "Found $unannotated unannotated drivers" $annotation]} {
        puts "views_timing: FAIL unparsed annotation report: $annotation"
        exit 1
    }
    puts "views_timing: every driven net annotated, $unannotated drivers without loads left out"
}

read_sdc $::env(PIC_TIMING_SDC)

# Ports to time
set ports {}
set channel [open $::env(PIC_TIMING_PORTS) r]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 3} {
        lappend ports $line
    }
}
close $channel

# Worst slack of one port on one clock, with the path's arrival and required time
proc port_slack {port clock direction delay} {
    set worst {none 0 0}
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay -sort_by_slack]
        } else {
            set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay -sort_by_slack]
        }
        if {[llength $paths] == 0} {
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            continue
        }
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set arrival [expr {[$path data_arrival_time] * 1e9}]
            set required [expr {[$path data_required_time] * 1e9}]
            set worst [list [format %.4f $slack] [format %.4f $arrival] [format %.4f $required]]
        }
    }
    return $worst
}

proc time_ports {out label ports} {
    foreach entry $ports {
        lassign $entry port clock direction
        foreach {check delay} {setup max hold min} {
            lassign [port_slack $port $clock $direction $delay] slack arrival required
            puts $out "$label\t$port\t$clock\t$direction\t$check\t$slack\t$arrival\t$required"
        }
    }
}

set out [open $::env(PIC_TIMING_OUT).part w]
time_ports $out base $ports

# A real driver at each input, and then sign-off's drivers and derates
if {$kind eq "flat"} {
    set inputs [lmap entry $ports { expr {[lindex $entry 2] eq "input" ? [lindex $entry 0] : [continue]} }]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports [lsort -unique $inputs]]
    time_ports $out driven $ports

    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    read_sdc $::env(PIC_TIMING_SIGNOFF_SDC)
    time_ports $out signoff $ports
}
close $out
file rename -force $::env(PIC_TIMING_OUT).part $::env(PIC_TIMING_OUT)
puts "views_timing: $kind $corner [llength $ports] ports timed"
