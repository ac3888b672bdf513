# Place-stage pictures of picw for its run record: the placement and the
# routing congestion after a global route with the flow's layer adjustments
#
# PIC_DEF=place.def PIC_PLACE_IMAGE=a.png PIC_CONGESTION_IMAGE=b.png openroad -exit runs/picw/pictures.tcl

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}
read_def $::env(PIC_DEF)

save_image -width 700 -display_option {{Misc/Scale bar} true} -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PIC_PLACE_IMAGE)

source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -skip_large_fanout_nets 500
save_image -width 700 -display_option {{Heat Maps/Routing Congestion} true} -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $::env(PIC_CONGESTION_IMAGE)
