# Session set-up for every layout stage

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]

# The tool's own steps, named for this flow
source $::env(PIC_TOOL_HOOKS)
set layout_dir $::env(PIC_LAYOUT_DIR)
set_thread_count $::env(PIC_THREADS)

# Instance names without the escapes of the database
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}

# Views are written one corner a session, since a session with several gives
# every view the slow clock-to-output
if {[info exists ::env(PIC_VIEW_CORNER)]} {
    set corner_cells [dict filter $corner_cells key $::env(PIC_VIEW_CORNER)]
}
define_corners {*}[dict keys $corner_cells]
dict for {corner cells} $corner_cells {
    read_liberty -corner $corner $pdk_ref/sg13g2_stdcell/lib/$cells.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $pdk_ref/sg13g2_sram/lib/${master}_[dict get $corner_macros $corner].lib
    }
}

# Design: the netlist for the floorplan, else the stage before
if {$::env(PIC_STAGE_IN) eq ""} {
    read_verilog $::env(PIC_NETLIST)
    link_design pic
} else {
    read_db $::env(PIC_STAGE_IN)
}

# Constraints: the flow mode, test pins free; views take the functional mode
set PIC_MODE [expr {[info exists ::env(PIC_VIEW_CORNER)] ? "func" : "flow"}]
set clock_tree_built [expr {[info exists ::env(PIC_TREE_BUILT)] && $::env(PIC_TREE_BUILT)}]

# A query in the constraints that matches nothing stops the stage
set strict_queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $strict_queries {
    rename $query loose_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [loose_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_sdc $::env(PIC_SDC)
foreach query $strict_queries {
    rename $query {}
    rename loose_$query $query
}

source $platform_dir/setRC.tcl
set_dont_use $dont_use
if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
