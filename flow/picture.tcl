# Layout pictures from a DEF: the whole block and, for a placement, the routing
# congestion after a global route

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PIC_DEF)

save_image -resolution 1.5 -display_option {{Misc/Scale bar} true} $::env(PIC_IMAGE)

# Small picture for the README, without the signal wires
if {[info exists ::env(PIC_SMALL_IMAGE)] && $::env(PIC_SMALL_IMAGE) ne ""} {
    save_image -width 480 -display_option {{Misc/Scale bar} true} -display_option {{Nets/Signal} false} $::env(PIC_SMALL_IMAGE)
}

if {$::env(PIC_CONGESTION) ne ""} {
    source $platform_dir/make_tracks.tcl
    set_routing_layers -signal $signal_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -skip_large_fanout_nets 500 -congestion_report_file [file rootname $::env(PIC_CONGESTION)].rpt
    save_image -resolution 1.5 -display_option {{Heat Maps/Routing Congestion} true}\
        -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} $::env(PIC_CONGESTION)
}
