# Cell density by band, the core split at the closed gap between rows B and M:
# band 1 with rows A and B and the column beside them, band 2 with M and C

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc edge {name side} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    expr {[$box $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
if {[info exists band_split_macro]} {
    # A configuration's own split: the south edge of the macro row that it names
    set split [edge $band_split_macro yMin]
} else {
    set split [expr {([edge u_code_rep/u_mem yMax] + [edge u_res0/u_mem yMin]) / 2.0}]
}

# Free area: rows, less the hard blockages over them
set free [dict create band1 0.0 band2 0.0]
set used [dict create band1 0.0 band2 0.0]
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach blocked_box $blocked {
        if {[$blocked_box yMax] <= [$box yMin] || [$blocked_box yMin] >= [$box yMax]} continue
        set from [expr {max([$blocked_box xMin], [$box xMin])}]
        set to [expr {min([$blocked_box xMax], [$box xMax])}]
        if {$to > $from} {
            lappend spans [list $from $to]
        }
    }
    set open [expr {[$box xMax] - [$box xMin]}]
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        set from [expr {max($from, $reach)}]
        if {$to > $from} {
            set open [expr {$open - ($to - $from)}]
            set reach $to
        }
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set band [expr {$y < $split ? "band1" : "band2"}]
    dict set free $band [expr {[dict get $free $band] + $open * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set band [expr {$y / double($dbu) < $split ? "band1" : "band2"}]
    dict set used $band [expr {[dict get $used $band] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set bands_report [open $layout_dir/${density_stage}_bands.txt w]
foreach band {band1 band2} {
    set line [format "%s\tcells %.0f um2\tfree %.0f um2\tdensity %.3f" $band [dict get $used $band] [dict get $free $band] \
        [expr {[dict get $used $band] / [dict get $free $band]}]]
    puts $bands_report $line
    puts "density: $line"
}
close $bands_report
