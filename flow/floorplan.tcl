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
# Pins on the bottom edge: MX faces them north, R0 south
proc put {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [macro $name] setPlacementStatus FIRM
}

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

# Closed gaps: no signal routing below Metal5
proc closed_gap {west south east north} {
    global gap_blocked_layers
    create_blockage -region [list $west $south $east $north]
    foreach layer $gap_blocked_layers {
        create_obstruction -region [list $west $south $east $north] -layer $layer
    }
}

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

# Macro rows, keep-outs, bands and figures: pic's, or a configuration's own
source $macro_plan

# Scan flops, power grid, pins
swap_scan_flops
set synchronizers [open $layout_dir/synchronizers.txt w]
puts $synchronizers [join [synchronizer_paths $::env(PIC_NETLIST)] "\n"]
close $synchronizers

source [file join $flow_dir pdn.tcl]
source $pin_plan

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
