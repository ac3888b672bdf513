# Spare-cell clusters: created before the floorplan sums the cell area, placed
# and locked once the power grid stands, their inputs tied by wiring of our own
# on Metal1 and Metal2

proc read_spare_plan {file} {
    set kinds [dict create]
    set sites {}
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        switch [lindex $line 0] {
            kind {
                dict set kinds [lindex $line 1] [lrange $line 2 end]
            }
            site {
                if {[llength $line] != 6} {
                    error "spares: $file:$number has no name, x, y, kind and clock"
                }
                lappend sites [lrange $line 1 end]
            }
            default {
                error "spares: $file:$number cannot be read: $line"
            }
        }
    }
    close $channel
    foreach site $sites {
        if {![dict exists $kinds [lindex $site 3]]} {
            error "spares: site [lindex $site 0] has no kind [lindex $site 3]"
        }
    }
    list $kinds $sites
}

# sg13g2_nand4_1 -> nand4, the scan flop -> flop
proc spare_role {master} {
    if {[string match sg13g2_sdf* $master]} {
        return flop
    }
    regsub {^sg13g2_} $master {} role
    regsub {_[0-9]+$} $role {} role
    return $role
}

# The reset net of a clock's registers: each register's reset pin is traced
# back through the synthesis buffers to its root, and the root that most of
# them share is taken. Registers without a reset have their pin on a tie cell,
# which is no root.
proc domain_reset_net {clock} {
    set count [dict create]
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        set net [$reset getNet]
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        dict incr count [$net getName]
    }
    set best ""
    dict for {name number} $count {
        if {$best eq "" || $number > [dict get $count $best]} {
            set best $name
        }
    }
    if {$best eq ""} {
        error "spares: no register of $clock has a reset net"
    }
    puts "spares: $clock registers reset from [dict get $count $best] flops' root net $best"
    [ord::get_db_block] findNet $best
}

proc create_spare_clusters {plan_file} {
    global spare_clusters
    lassign [read_spare_plan $plan_file] kinds sites
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set spare_clusters {}
    foreach clock {clk cfg_clk} {
        set clock_net($clock) [[$block findBTerm $clock] getNet]
        set reset_net($clock) [domain_reset_net $clock]
    }
    foreach site $sites {
        lassign $site name x y kind clock
        set cells {}
        set used [dict create]
        foreach master_name [concat sg13g2_tielo [dict get $kinds $kind] sg13g2_tiehi] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set role [spare_role $master_name]
            if {$role ni {tielo tiehi flop}} {
                set index [expr {[dict exists $used $role] ? [dict get $used $role] : 0}]
                dict set used $role [expr {$index + 1}]
                set role ${role}_$index
            }
            set inst [odb::dbInst_create $block $master "spare_${name}_$role"]
            if {$role eq "flop"} {
                [$inst findITerm CLK] connect $clock_net($clock)
                [$inst findITerm RESET_B] connect $reset_net($clock)
                [$inst findITerm SCE] connect $scan_en
            }
            lappend cells $inst
        }
        foreach level {lo hi} {
            set net [odb::dbNet_create $block "spare_${name}_$level"]
            [[lindex $cells [expr {$level eq "lo" ? 0 : "end"}]] findITerm L_[string toupper $level]] connect $net
        }
        lappend spare_clusters [list $name $x $y $kind $clock $cells]
    }
    puts "spares: [llength $spare_clusters] clusters created"
}

# Placement: each cluster in one row, cells a site apart, in the free row
# nearest its planned corner, clear of macros, keep-outs and the trunks of the
# clusters in the rows beside it. A cluster also stays between two TopMetal1
# straps, since its tie trunks run on the rails, where the straps' via stacks
# have their Metal2 pads.
proc spare_strap_spans {margin} {
    global strap_layer
    set spans {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
                lappend spans [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
            }
        }
    }
    return $spans
}

proc spare_span_free {west east spans} {
    foreach span $spans {
        if {$east > [lindex $span 0] && $west < [lindex $span 1]} {
            return 0
        }
    }
    return 1
}

proc place_spare_clusters {} {
    global spare_clusters spare_strap_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set straps [spare_strap_spans [expr {round($spare_strap_margin * $dbu)}]]
    set blockages {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set taken {}
    set placed {}
    foreach cluster $spare_clusters {
        lassign $cluster name x y kind clock cells
        set length [expr {-$site_width}]
        foreach inst $cells {
            incr length [expr {[[$inst getMaster] getWidth] + $site_width}]
        }

        # Rows by distance from the planned corner
        set want_x [expr {round($x * $dbu)}]
        set want_y [expr {round($y * $dbu)}]
        set candidates {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMax] - [$box xMin] < $length} continue
            lappend candidates [list [expr {abs([$box yMin] - $want_y)}] $row]
        }
        set found ""
        foreach item [lsort -integer -index 0 $candidates] {
            set row [lindex $item 1]
            set box [$row getBBox]
            set south [$box yMin]
            set north [$box yMax]

            # Site-aligned starts from the planned x outwards
            set start [expr {[$box xMin] + max(0, ($want_x - [$box xMin]) / $site_width) * $site_width}]
            set start [expr {min($start, [$box xMax] - $length)}]
            for {set step 0} {$step < 400 && $found eq ""} {incr step} {
                foreach west [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
                    set east [expr {$west + $length}]
                    if {$west < [$box xMin] || $east > [$box xMax]} continue
                    if {![spare_span_free $west $east $straps]} continue
                    set clear 1
                    foreach other [concat $blockages $taken] {
                        lassign $other ox1 oy1 ox2 oy2
                        if {$east > $ox1 && $west < $ox2 && $north > $oy1 && $south < $oy2} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set found [list $row $west]
                        break
                    }
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} {
            error "spares: no free row for cluster $name"
        }
        lassign $found row west
        set box [$row getBBox]

        # The neighbour rows stay free of other clusters, for the trunks
        lappend taken [list [expr {$west - 2 * $site_width}] [expr {[$box yMin] - $row_height}] \
            [expr {$west + $length + 2 * $site_width}] [expr {[$box yMax] + $row_height}]]
        set at $west
        foreach inst $cells {
            $inst setOrient [$row getOrient]
            $inst setLocation $at [$box yMin]
            $inst setPlacementStatus LOCKED
            incr at [expr {[[$inst getMaster] getWidth] + $site_width}]
        }
        lappend placed [list $name [expr {$west / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    return $placed
}

# Tie wiring
#
# Each cluster has a tie-low trunk on Metal2 over the rail along the south
# edge of its row and a tie-high trunk over the north rail, where they cover
# no pin. Every input and each tie cell's output has a Via1 on its pin and a
# Metal2 stub straight to its trunk, so that every input is a leaf: an ECO
# that uses a spare removes that via and stub, and the other inputs stay
# tied. Each tie cell drives at most eight inputs (the library's fanout
# limit), so a cluster has sixteen at most.

set spare_via_types {Via1_YY Via1_XY}
set spare_wire_width 0.20
set spare_spacing 0.21
set spare_strap_margin 0.4

# Pin shapes on Metal1 in the master's own coordinates
proc spare_pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# A rectangle lies inside the union of shapes when each vertical slab of it,
# between the shapes' x edges, is covered in y by shapes spanning that slab
proc spare_covered {rect shapes} {
    lassign $rect x1 y1 x2 y2
    set cuts [list $x1 $x2]
    foreach shape $shapes {
        foreach edge [list [lindex $shape 0] [lindex $shape 2]] {
            if {$edge > $x1 && $edge < $x2} {
                lappend cuts $edge
            }
        }
    }
    set cuts [lsort -integer -unique $cuts]
    for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
        set left [lindex $cuts $i]
        set right [lindex $cuts [expr {$i + 1}]]
        set spans {}
        foreach shape $shapes {
            lassign $shape sx1 sy1 sx2 sy2
            if {$sx1 <= $left && $sx2 >= $right} {
                lappend spans [list $sy1 $sy2]
            }
        }
        set reach $y1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $reach} break
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < $y2} {
            return 0
        }
    }
    return 1
}

# Via centres with the cut inside the pin and the via's Metal1 at least a
# spacing away from the cell's other Metal1, in master coordinates on a 10 nm
# grid, those whose Metal1 stays inside the pin first; cached by master and pin
proc spare_via_sites {mterm} {
    global spare_via_sites spare_via_types
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {[info exists spare_via_sites($key)]} {
        return $spare_via_sites($key)
    }
    set tech [[ord::get_db] getTech]
    set master [$mterm getMaster]
    set shapes [spare_pin_shapes $mterm]
    set others {}
    foreach other [$master getMTerms] {
        if {$other ne $mterm} {
            set others [concat $others [spare_pin_shapes $other]]
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
            lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set metal1_spacing [expr {round(0.18 * [$tech getDbUnitsPerMicron])}]
    set west [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 0 }]]
    set south [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]
    set east [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 2 }]]
    set north [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]
    set sites {}
    foreach via_name $spare_via_types {
        set via [$tech findVia $via_name]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$layer getName] eq "Metal1"} {
                set bottom $rect
            } elseif {[$layer getName] eq "Via1"} {
                set cut $rect
            }
        }
        lassign $bottom bx1 by1 bx2 by2
        lassign $cut cx1 cy1 cx2 cy2
        for {set x [expr {int(ceil(($west - $cx1) / 10.0)) * 10}]} {$x + $cx2 <= $east} {incr x 10} {
            for {set y [expr {int(ceil(($south - $cy1) / 10.0)) * 10}]} {$y + $cy2 <= $north} {incr y 10} {
                if {![spare_covered [list [expr {$x + $cx1}] [expr {$y + $cy1}] [expr {$x + $cx2}] [expr {$y + $cy2}]] $shapes]} continue
                set metal [list [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]]
                set clear 1
                foreach other $others {
                    if {![spare_apart $metal $other $metal1_spacing]} {
                        set clear 0
                        break
                    }
                }

                # No notch between the via's Metal1 and the pin's own shapes
                foreach shape $shapes {
                    if {[spare_apart $metal $shape 1] && ![spare_apart $metal $shape $metal1_spacing]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                lappend sites [list [expr {![spare_covered $metal $shapes]}] $x $y $via_name]
            }
        }
    }
    if {![llength $sites]} {
        error "spares: no via fits pin $key"
    }
    set spare_via_sites($key) [lsort -unique $sites]
    return $spare_via_sites($key)
}

# Master coordinates to placed coordinates
proc spare_place_point {inst x y} {
    set box [$inst getBBox]
    set master [$inst getMaster]
    switch [$inst getOrient] {
        R0 { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
        MX { list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}] }
        MY { list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}] }
        R180 { list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] }
        default { error "spares: [$inst getName] has orientation [$inst getOrient]" }
    }
}

# Metal2 of a stub from a via at (x, y) to a trunk at trunk_y, with the via's
# own Metal2 pad
proc spare_stub_rect {x y trunk_y} {
    global spare_half_width spare_pad
    list [expr {$x - $spare_half_width}] [expr {min($y - $spare_pad, $trunk_y - $spare_half_width)}] \
        [expr {$x + $spare_half_width}] [expr {max($y + $spare_pad, $trunk_y + $spare_half_width)}]
}

proc spare_apart {a b gap} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 >= $bx2 + $gap || $bx1 >= $ax2 + $gap || $ay1 >= $by2 + $gap || $by1 >= $ay2 + $gap}
}

proc spare_cheaper {cost best} {
    foreach a $cost b $best {
        if {$a != $b} {
            return [expr {$a < $b}]
        }
    }
    return 0
}

proc draw_tie_wiring {} {
    global spare_clusters spare_half_width spare_pad spare_wire_width spare_spacing
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [[ord::get_db] getTech]
    set metal2 [$tech findLayer Metal2]
    set spare_half_width [expr {round($spare_wire_width * $dbu / 2.0)}]
    set spare_pad [expr {round(0.145 * $dbu)}]
    set gap [expr {round($spare_spacing * $dbu)}]
    set stubs_total 0
    foreach cluster $spare_clusters {
        lassign $cluster name x y kind clock cells
        set row_box [[lindex $cells 0] getBBox]
        set trunk_y(lo) [$row_box yMin]
        set trunk_y(hi) [$row_box yMax]
        set west_end [[lindex $cells 0] getBBox]
        set east_end [[lindex $cells end] getBBox]
        foreach level {lo hi} {
            set trunk_rect($level) [list [$west_end xMin] [expr {$trunk_y($level) - $spare_half_width}] \
                [$east_end xMax] [expr {$trunk_y($level) + $spare_half_width}]]
        }
        set net(lo) [$block findNet "spare_${name}_lo"]
        set net(hi) [$block findNet "spare_${name}_hi"]
        set count(lo) 0
        set count(hi) 0
        set shapes {}
        set stubs {}

        # Tie outputs first, then every input from west to east
        set pins {}
        set inputs {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set pin [$mterm getName]
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {$pin eq "L_LO"} {
                    set pins [linsert $pins 0 [list $iterm lo]]
                } elseif {$pin eq "L_HI"} {
                    set pins [linsert $pins 0 [list $iterm hi]]
                } elseif {[$iterm isInputSignal] && (![string match *_flop [$inst getName]] || $pin eq "D")} {
                    lappend inputs [list [[$iterm getBBox] xCenter] $iterm]
                }
            }
        }
        foreach item [lsort -integer -index 0 $inputs] {
            lappend pins [list [lindex $item 1] ""]
        }
        foreach item $pins {
            lassign $item iterm level
            set inst [$iterm getInst]
            set levels [expr {$level ne "" ? [list $level] : {lo hi}}]
            set best ""
            foreach level $levels {
                if {$count($level) >= 8 && [$iterm isInputSignal]} continue
                set other [expr {$level eq "lo" ? "hi" : "lo"}]
                foreach site [spare_via_sites [$iterm getMTerm]] {
                    lassign $site outside sx sy via_name
                    lassign [spare_place_point $inst $sx $sy] vx vy
                    set rect [spare_stub_rect $vx $vy $trunk_y($level)]

                    # Clear of the other trunk and every stub drawn so far
                    if {![spare_apart $rect $trunk_rect($other) $gap]} continue
                    set clear 1
                    foreach shape $shapes {
                        if {![spare_apart $rect $shape $gap]} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} continue

                    # The shortest stub, then Metal1 inside the pin, then westmost
                    set cost [list [expr {abs($vy - $trunk_y($level))}] $outside $vx]
                    if {$best eq "" || [spare_cheaper $cost [lindex $best 0]]} {
                        set best [list $cost $level $vx $vy $via_name $rect]
                    }
                }
            }
            set chosen [lrange $best 1 end]
            if {$chosen eq ""} {
                error "spares: no stub fits [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lassign $chosen level vx vy via_name rect
            lappend shapes $rect
            if {[$iterm isInputSignal]} {
                $iterm connect $net($level)
                incr count($level)
            }
            lappend stubs [list $level $vx $vy $via_name]
        }

        # Special wiring: trunk, stubs and vias, held through routing
        foreach level {lo hi} {
            set xs {}
            foreach stub $stubs {
                if {[lindex $stub 0] eq $level} {
                    lappend xs [lindex $stub 1]
                }
            }
            set xs [lsort -integer $xs]
            $net($level) setSpecial
            $net($level) setSigType SIGNAL
            set swire [odb::dbSWire_create $net($level) ROUTED]
            odb::dbSBox_create $swire $metal2 [expr {[lindex $xs 0] - $spare_half_width}] [expr {$trunk_y($level) - $spare_half_width}] \
                [expr {[lindex $xs end] + $spare_half_width}] [expr {$trunk_y($level) + $spare_half_width}] STRIPE
            foreach stub $stubs {
                lassign $stub stub_level vx vy via_name
                if {$stub_level ne $level} continue
                odb::dbSBox_create $swire $metal2 [expr {$vx - $spare_half_width}] [expr {min($vy, $trunk_y($level)) - $spare_half_width}] \
                    [expr {$vx + $spare_half_width}] [expr {max($vy, $trunk_y($level)) + $spare_half_width}] STRIPE
                odb::dbSBox_create $swire [$tech findVia $via_name] $vx $vy STRIPE
                incr stubs_total
            }
        }
    }

    # Gates, tie cells and tie nets are kept from the repair steps. Flops stay
    # free, since the tree builder must reach them.
    foreach cluster $spare_clusters {
        foreach inst [lindex $cluster 5] {
            if {![string match *_flop [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        foreach level {lo hi} {
            [$block findNet "spare_[lindex $cluster 0]_$level"] setDoNotTouch 1
        }
    }
    puts "spares: $stubs_total tie stubs drawn"
}

# The held tie wiring becomes ordinary routed wiring of the same shapes in the
# final database: one Metal2 path for the trunk, and one for each stub ending
# in its Via1
proc tie_wiring_to_routes {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set converted 0
    foreach net [$block getNets] {
        if {![string match spare_*_?? [$net getName]] || ![$net isSpecial]} continue
        set trunk ""
        set stubs {}
        set vias {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    lappend vias [list $point [[$box getTechVia] getName]]
                } else {
                    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
                    if {[$box getDX] > [$box getDY]} {
                        set trunk $rect
                    } else {
                        lappend stubs $rect
                    }
                }
            }
            odb::dbSWire_destroy $swire
        }
        lassign $trunk tx1 ty1 tx2 ty2 layer
        set half [expr {($ty2 - $ty1) / 2}]
        set trunk_y [expr {$ty1 + $half}]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint [expr {$tx1 + $half}] $trunk_y
        $encoder addPoint [expr {$tx2 - $half}] $trunk_y
        foreach via $vias {
            lassign $via point via_name
            lassign $point vx vy
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $vx $trunk_y
            $encoder addPoint $vx $vy
            $encoder addTechVia [$tech findVia $via_name]
        }
        $encoder end
        $net clearSpecial
        incr converted
    }
    puts "spares: tie wiring of $converted nets made ordinary routes"
}
