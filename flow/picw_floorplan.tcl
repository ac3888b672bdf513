# picw's macro rows on the landscape outline: row S on the south core edge
# with the code memories, row T below the north band with the sample and
# residual buffers, and open channels at both ends and the centre of row T

lassign [size [macro u_raw0/u_mem]] raw_width raw_height
lassign [size [macro u_res0/u_mem]] res_width res_height
lassign [size [macro u_code_rep/u_mem]] code_width code_height

# Width of a buffer pair with its closed gap and both side halos
set pair_span [expr {$raw_width + $closed_gap + $res_width + 2 * $side_halo}]
set open_width [expr {$core_width - 2 * $pair_span}]
set channels [dict create]
dict for {name share} $channel_shares {
    dict set channels $name [expr {floor($open_width * $share / $site_width) * $site_width}]
}
dict set channels east [expr {$open_width - [dict get $channels west] - [dict get $channels centre]}]
dict for {name width} $channels {
    if {$width < $open_channel} {
        error "floorplan: the $name channel of row T is $width um, under $open_channel"
    }
}

# Cells of the north band: its units and the estimate receiver's link side
set north_cells 0.0
foreach unit $north_units {
    if {[dict exists $unit_area $unit]} {
        set north_cells [expr {$north_cells + [dict get $unit_area $unit]}]
    }
}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![string match u_estimate_in/* $name]} continue
    foreach pattern $north_estimate_registers {
        if {[string match u_estimate_in/$pattern $name]} {
            set master [$inst getMaster]
            set north_cells [expr {$north_cells + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            break
        }
    }
}
set middle_cells [expr {$cell_area - $north_cells}]

# Free area over the whole core and above row T's south edge, as functions
# of that edge; each pair's keep-outs join over its closed gap
set row_s_blocked [expr {2 * ($code_width + 2 * $side_halo) * ($code_height + $pin_halo)}]
set row_t_blocked_above [expr {$pair_span * ($raw_height + $side_halo) + $pair_span * ($res_height + $side_halo)}]
set row_t_blocked_below [expr {2 * $pair_span * $pin_halo}]
set free_total [expr {$core_width * $core_height - $row_s_blocked - $row_t_blocked_above - $row_t_blocked_below}]

# Row T from equal starting density, snapped to the row grid, with no fewer
# than north_band_rows rows above its keep-out for the link registers
set north_free [expr {$free_total * $north_cells / $cell_area}]
set row_t [expr {$core_north - ($north_free + $row_t_blocked_above) / $core_width}]
set lowest_north [expr {$core_north - $north_band_rows * $row_height - $side_halo - $res_height}]
set row_t [expr {min($row_t, $lowest_north)}]
set row_t [expr {$core_south + floor(($row_t - $core_south) / $row_height + 1e-9) * $row_height}]
set north_band_height [expr {$core_north - $row_t - $res_height - $side_halo}]
set middle_band_height [expr {$row_t - $pin_halo - ($core_south + $code_height + $pin_halo)}]
set north_free [expr {($core_north - $row_t) * $core_width - $row_t_blocked_above}]
set middle_free [expr {$free_total - $north_free}]

# Row S: the code memories at the west and east core edges, pins north
set row_s $core_south
put u_code_rep/u_mem $core_west $row_s MX
put u_code_cor/u_mem [expr {$core_east - $code_width}] $row_s MX

# Row T: the raw pair west and the residual pair east of the centre channel,
# pins south
set raw0_x [expr {$core_west + [dict get $channels west] + $side_halo}]
set raw1_x [expr {$raw0_x + $raw_width + $closed_gap}]
set res0_x [expr {$raw1_x + $raw_width + $side_halo + [dict get $channels centre] + $side_halo}]
set res1_x [expr {$res0_x + $res_width + $closed_gap}]
put u_raw0/u_mem $raw0_x $row_t R0
put u_raw1/u_mem $raw1_x $row_t R0
put u_res0/u_mem $res0_x $row_t R0
put u_res1/u_mem $res1_x $row_t R0

foreach {name pins_north} {u_code_rep/u_mem 1 u_code_cor/u_mem 1 u_raw0/u_mem 0 u_raw1/u_mem 0 u_res0/u_mem 0 u_res1/u_mem 0} {
    keep_out $name $pins_north
}
closed_gap [expr {$raw0_x + $raw_width}] $row_t $raw1_x [expr {$row_t + $raw_height}]
closed_gap [expr {$res0_x + $res_width}] $row_t $res1_x [expr {$row_t + $res_height}]
foreach name {u_raw0/u_mem u_raw1/u_mem u_code_rep/u_mem u_res0/u_mem u_res1/u_mem u_code_cor/u_mem} {
    metal1_moat $name
}

# The placer fills open channels with logic, and their mouths then overflow
# in global routing, so the channels of row T, from its pin halo to its
# north keep-out, are kept for the nets that cross by soft blockages
if {[info exists soft_channels] && $soft_channels} {
    set channel_south [expr {$row_t - $pin_halo}]
    set channel_north [expr {$row_t + $res_height + $side_halo}]
    foreach {west east} [list \
        $core_west [expr {$raw0_x - $side_halo}] \
        [expr {$raw1_x + $raw_width + $side_halo}] [expr {$res0_x - $side_halo}] \
        [expr {$res1_x + $res_width + $side_halo}] $core_east] {
        set blockage [create_blockage -region [list $west $channel_south $east $channel_north] -soft]
    }
}

cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

# Where the pins go: the north links over the channel that each crosses,
# the west pins beside the middle band
set channel_centres [dict create \
    west [expr {$core_west + [dict get $channels west] / 2.0}] \
    centre [expr {$raw1_x + $raw_width + $side_halo + [dict get $channels centre] / 2.0}] \
    east [expr {$core_east - [dict get $channels east] / 2.0}]]
set middle_centre [expr {($core_south + $code_height + $pin_halo + $row_t - $pin_halo) / 2.0}]

# Figures
set figures [open $layout_dir/floorplan.txt w]
foreach {label value} [list \
    "standard cells, um2" [format %.1f $cell_area] \
    "macros, um2" [format %.1f $macro_area] \
    "core, um2" [format %.1f [expr {$core_width * $core_height}]] \
    "starting utilization" [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
    "die, um" "$die_width x $die_height" \
    "die aspect" [format %.5f [expr {$die_height / $die_width}]] \
    "core insets west south east north, um" [format "%.3f %.3f %.3f %.3f" $core_west $core_south [expr {$die_width - $core_east}] [expr {$die_height - $core_north}]] \
    "core, um" "$core_width x $core_height" \
    "rows" [expr {round($core_height / $row_height)}] \
    "row T south edge, um" [format %.2f $row_t] \
    "middle band height, um" [format %.2f $middle_band_height] \
    "north band height, um" [format %.2f $north_band_height] \
    "channels west centre east, um" [format "%.2f %.2f %.2f" [dict get $channels west] [dict get $channels centre] [dict get $channels east]] \
    "middle band cells, um2" [format %.1f $middle_cells] \
    "north band cells, um2" [format %.1f $north_cells] \
    "middle band density" [format %.4f [expr {$middle_cells / $middle_free}]] \
    "north band density" [format %.4f [expr {$north_cells / $north_free}]]] {
    puts $figures "$label\t$value"
    puts "floorplan: $label $value"
}
close $figures
