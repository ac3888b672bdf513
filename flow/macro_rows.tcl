# pic's macro rows against the east core edge, its bands, keep-outs and the
# figures of the floorplan, sourced by floorplan.tcl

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
put u_raw1/u_mem [expr {$core_east - $raw_width}] $row_a MX
put u_raw0/u_mem [expr {$core_east - $pair_width}] $row_a MX
put u_code_rep/u_mem [expr {$core_east - $code_width}] $row_b R0
put u_res1/u_mem [expr {$core_east - $res_width}] $row_m MX
put u_res0/u_mem [expr {$core_east - $res_pair_width}] $row_m MX
put u_code_cor/u_mem [expr {$core_east - $code_width}] $row_c R0

# Keep-outs: 20 um on the pin edge, 5 um elsewhere, as hard blockages
foreach {name pins_north} {u_raw0/u_mem 1 u_raw1/u_mem 1 u_code_rep/u_mem 0 u_res0/u_mem 1 u_res1/u_mem 1 u_code_cor/u_mem 0} {
    keep_out $name $pins_north
}

# Closed gaps: no signal routing below Metal5
closed_gap [expr {$core_east - $raw_width - $closed_gap}] $row_a [expr {$core_east - $raw_width}] [expr {$row_a + $raw_height}]
closed_gap [expr {$core_east - $res_width - $closed_gap}] $row_m [expr {$core_east - $res_width}] [expr {$row_m + $res_height}]
closed_gap [expr {$core_east - $res_pair_width}] [expr {$row_b + $code_height}] $core_east $row_m

# Metal1 moat: the macros' own Metal1 reaches their edges, where a wire of
# ours running alongside breaks the wide-line spacing rule (M1.e, 0.22 um),
# so Metal1 keeps out of a thin band round each macro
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
