# Floorplan: outline from the synthesized area, macro rows, keep-outs, scan
# flops, power grid and pins

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare-cell clusters of a configuration that has them, so that they count
# in the starting utilization
if {[info exists spare_plan]} {
    source [file join $flow_dir spares.tcl]
    create_spare_clusters $spare_plan
}

# Areas of the netlist entering the floorplan
set macro_area 0.0
set cell_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set unit top
    regexp {^([^/]+)/} [plain_name $inst] -> unit
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}

# Outline: die W by 1.3 W, core inset on every side, at the starting utilization.
# The core's corners sit on the site and row grid, so W is searched in steps
# that keep 1.3 W on the manufacturing grid, for insets of at most half a micron
# over the nominal and the utilization nearest the start value.
set site_master NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set grid_x [expr {$site_width * ceil($core_inset / $site_width)}]
set grid_y [expr {$row_height * ceil($core_inset / $row_height)}]
set core_west $grid_x
set core_south $grid_y
set needed_area [expr {($cell_area + $macro_area) / $start_utilization}]
set a $aspect
set b [expr {-2.0 * $core_inset * (1.0 + $aspect)}]
set c [expr {4.0 * $core_inset * $core_inset - $needed_area}]
set nominal_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
# A configuration may keep another's outline (PIC_DIE, "width height" in um),
# which its cells must then fill within the same band.
set steps [expr {[info exists ::env(PIC_DIE)] ? 0 : 400}]
set best ""
for {set step -$steps} {$step <= $steps} {incr step} {
    set width [expr {round(20.0 * $nominal_width + $step) / 20.0}]
    set height [expr {round(200.0 * $aspect * $width) / 200.0}]
    if {$steps == 0} {
        lassign $::env(PIC_DIE) width height
    }
    set sites [expr {int(floor(($width - $core_inset - $core_west) / $site_width + 1e-9))}]
    set rows [expr {int(floor(($height - $core_inset - $core_south) / $row_height + 1e-9))}]
    set east_inset [expr {$width - $core_west - $sites * $site_width}]
    set north_inset [expr {$height - $core_south - $rows * $row_height}]
    if {max($east_inset, $north_inset, $core_west, $core_south) > $core_inset + 0.5} continue
    set miss [expr {abs(($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height) - $start_utilization)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $width $height $sites $rows]
    }
}
if {$best eq ""} {
    error "floorplan: no outline keeps the core inset within half a micron"
}
lassign $best miss die_width die_height sites rows
if {$miss > 0.005} {
    error [format "floorplan: the cells fill %.4f of the core of %s x %s um, outside the band of %.3f +- 0.005" \
        [expr {($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}] $die_width $die_height $start_utilization]
}
set core_east [expr {$core_west + $sites * $site_width}]
set core_north [expr {$core_south + $rows * $row_height}]
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_west $core_south $core_east $core_north] -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros by instance name
proc macro {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "floorplan: no macro $name"
    }
    return $inst
}
proc size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size [macro u_raw0/u_mem]] raw_width raw_height
lassign [size [macro u_res0/u_mem]] res_width res_height
lassign [size [macro u_code_rep/u_mem]] code_width code_height

# Heights from south to north: A, halo, band 1, halo, B, gap, M, halo, band 2, halo, C
set fixed_height [expr {$raw_height + $pin_halo + $pin_halo + $code_height + $closed_gap + $res_height + $pin_halo + $pin_halo + $code_height}]
set bands_height [expr {$core_height - $fixed_height}]

# Column beside the macro rows, west of their side halos, counted to the band
# next to it: beside A and B to band 1, beside M and C to band 2
set pair_width [expr {2 * $raw_width + $closed_gap}]
set res_pair_width [expr {2 * $res_width + $closed_gap}]
set column_beside_pairs [expr {$core_width - $pair_width - $side_halo}]
set column_beside_codes [expr {$core_width - $code_width - $side_halo}]
set column1 [expr {$column_beside_pairs * ($raw_height + $pin_halo) + $column_beside_codes * ($pin_halo + $code_height)}]
set column2 [expr {[expr {$core_width - $res_pair_width - $side_halo}] * ($closed_gap + $res_height + $pin_halo) + $column_beside_codes * ($pin_halo + $code_height)}]

# Band heights for equal starting density
set band1_cells 0.0
set band2_cells 0.0
dict for {unit area} $unit_area {
    set band split
    foreach pattern $band1_units {
        if {[string match $pattern $unit]} { set band 1 }
    }
    foreach pattern $band2_units {
        if {[string match $pattern $unit]} { set band 2 }
    }
    switch $band {
        1 { set band1_cells [expr {$band1_cells + $area}] }
        2 { set band2_cells [expr {$band2_cells + $area}] }
        default {
            set band1_cells [expr {$band1_cells + $area / 2.0}]
            set band2_cells [expr {$band2_cells + $area / 2.0}]
        }
    }
}
set band1_height [expr {($band1_cells * ($bands_height * $core_width + $column2) - $band2_cells * $column1) / ($core_width * ($band1_cells + $band2_cells))}]
set band1_height [expr {round($band1_height * 100.0) / 100.0}]
# A configuration that keeps another's outline keeps its band split too, and
# with it the macro rows and the west pins, which follow the bands
if {[info exists kept_band1_height]} {
    set band1_height $kept_band1_height
}
set band2_height [expr {$bands_height - $band1_height}]
if {$band1_height < 50.0 || $band2_height < 50.0} {
    error "floorplan: bands of $band1_height and $band2_height um leave no room"
}

# Macro rows against the east core edge
set row_a $core_south
set row_b [expr {$row_a + $raw_height + $pin_halo + $band1_height + $pin_halo}]
set row_m [expr {$row_b + $code_height + $closed_gap}]
set row_c [expr {$core_north - $code_height}]

# Pins on the bottom edge: MX faces them north, R0 south
proc put {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [macro $name] setPlacementStatus FIRM
}
put u_raw1/u_mem [expr {$core_east - $raw_width}] $row_a MX
put u_raw0/u_mem [expr {$core_east - $pair_width}] $row_a MX
put u_code_rep/u_mem [expr {$core_east - $code_width}] $row_b R0
put u_res1/u_mem [expr {$core_east - $res_width}] $row_m MX
put u_res0/u_mem [expr {$core_east - $res_pair_width}] $row_m MX
put u_code_cor/u_mem [expr {$core_east - $code_width}] $row_c R0

# Keep-outs: 20 um on the pin edge, 5 um elsewhere, as hard blockages
proc keep_out {name pins_north} {
    global pin_halo side_halo
    set box [[macro $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set west [expr {[$box xMin] / double($dbu) - $side_halo}]
    set east [expr {[$box xMax] / double($dbu) + $side_halo}]
    set south [expr {[$box yMin] / double($dbu) - ($pins_north ? $side_halo : $pin_halo)}]
    set north [expr {[$box yMax] / double($dbu) + ($pins_north ? $pin_halo : $side_halo)}]
    create_blockage -region [list $west $south $east $north]
}
foreach {name pins_north} {u_raw0/u_mem 1 u_raw1/u_mem 1 u_code_rep/u_mem 0 u_res0/u_mem 1 u_res1/u_mem 1 u_code_cor/u_mem 0} {
    keep_out $name $pins_north
}

# Closed gaps: no signal routing below Metal5
proc closed_gap {west south east north} {
    global gap_blocked_layers
    create_blockage -region [list $west $south $east $north]
    foreach layer $gap_blocked_layers {
        create_obstruction -region [list $west $south $east $north] -layer $layer
    }
}
closed_gap [expr {$core_east - $raw_width - $closed_gap}] $row_a [expr {$core_east - $raw_width}] [expr {$row_a + $raw_height}]
closed_gap [expr {$core_east - $res_width - $closed_gap}] $row_m [expr {$core_east - $res_width}] [expr {$row_m + $res_height}]
closed_gap [expr {$core_east - $res_pair_width}] [expr {$row_b + $code_height}] $core_east $row_m

# Metal1 moat: the macros' own Metal1 reaches their edges, where a wire of
# ours running alongside breaks the wide-line spacing rule (M1.e, 0.22 um),
# so Metal1 keeps out of a thin band round each macro
proc metal1_moat {name} {
    global metal1_moat
    set box [[macro $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set west [expr {[$box xMin] / double($dbu) - $metal1_moat}]
    set east [expr {[$box xMax] / double($dbu) + $metal1_moat}]
    set south [expr {[$box yMin] / double($dbu) - $metal1_moat}]
    set north [expr {[$box yMax] / double($dbu) + $metal1_moat}]
    create_obstruction -region [list $west $south $east $north] -layer Metal1
}
foreach name {u_raw0/u_mem u_raw1/u_mem u_code_rep/u_mem u_res0/u_mem u_res1/u_mem u_code_cor/u_mem} {
    metal1_moat $name
}

cut_rows -halo_width_x $side_halo -halo_width_y $side_halo

# Figures
set column_east [expr {$core_east - $code_width - $side_halo}]
set samples_center [expr {$row_a + $raw_height + $pin_halo}]
set estimates_center [expr {$row_b + $code_height + $closed_gap / 2.0}]
set results_center [expr {$row_m + $res_height + $pin_halo + $band2_height / 2.0}]
set band1_area [expr {$band1_height * $core_width + $column1}]
set band2_area [expr {$band2_height * $core_width + $column2}]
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
    "band 1 height, um" $band1_height \
    "band 2 height, um" [format %.2f $band2_height] \
    "band 1 cells, um2" [format %.1f $band1_cells] \
    "band 2 cells, um2" [format %.1f $band2_cells] \
    "band 1 density" [format %.4f [expr {$band1_cells / $band1_area}]] \
    "band 2 density" [format %.4f [expr {$band2_cells / $band2_area}]] \
    "logic column, um" [format %.2f [expr {$column_east - $core_west}]]] {
    puts $figures "$label\t$value"
    puts "floorplan: $label $value"
}
close $figures

# Scan flops, power grid, pins
swap_scan_flops
set synchronizers [open $layout_dir/synchronizers.txt w]
puts $synchronizers [join [synchronizer_paths $::env(PIC_NETLIST)] "\n"]
close $synchronizers

source [file join $flow_dir pdn.tcl]
source [file join $flow_dir io.tcl]

# Spare clusters placed and locked clear of the straps, inputs tied
if {[info exists spare_plan]} {
    set spare_sites [place_spare_clusters]
    draw_tie_wiring
    set spare_area 0.0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    set figures [open $layout_dir/spares_floorplan.txt w]
    puts $figures "spare cells, um2\t[format %.1f $spare_area]"
    puts $figures "standard cells without spares, um2\t[format %.1f [expr {$cell_area - $spare_area}]]"
    puts $figures "starting utilization without spares\t[format %.4f [expr {($cell_area - $spare_area + $macro_area) / ($core_width * $core_height)}]]"
    puts $figures "starting utilization with spares\t[format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
    foreach site $spare_sites {
        puts $figures "cluster [lindex $site 0]\t[format {%.2f %.2f} [lindex $site 1] [lindex $site 2]]"
    }
    close $figures
}

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
