# picb ECO 1: the new branches routed on Metal1 to Metal3 in a scratch session
#
# The router cannot be held to three layers on a routed database, and a net
# it reroutes may leave its layers, so it sees only the new branches here.
# Every start wire near them becomes an obstruction, less the vias and stubs
# that the change cuts, and the die beyond a margin round them is closed on
# Metal1 to Metal3. splice.py joins the result to the patched layout.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $::env(PIC_TOOL_HOOKS)
source [file join [file dirname [info script]] .. .. flow checks.tcl]
set layout_dir $::env(PIC_LAYOUT_DIR)
set_thread_count $::env(PIC_THREADS)
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}
read_def $layout_dir/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set eco_layers {Metal1 Via1 Metal2 Via2 Metal3}
set pin_spacing 210
set cut_clearance 2000
set window_margin 100.0

# Cuts and branches
set cuts {}
set branches {}
set channel [open $layout_dir/eco_changes.txt r]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        cut { lappend cuts [lrange $line 1 end] }
        branch { lappend branches [lrange $line 1 end] }
        default { error "route: cannot read $line" }
    }
}
close $channel

# The window: every branch pin, with a margin
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($window_margin * $dbu)}]
set west ""
foreach branch $branches {
    foreach pin [lrange $branch 2 end] {
        set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
        if {$west eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] west south east north
        }
        set west [expr {min($west, [$box xMin])}]
        set south [expr {min($south, [$box yMin])}]
        set east [expr {max($east, [$box xMax])}]
        set north [expr {max($north, [$box yMax])}]
    }
}
set die [$block getDieArea]
set west [expr {max([$die xMin], $west - $margin)}]
set south [expr {max([$die yMin], $south - $margin)}]
set east [expr {min([$die xMax], $east + $margin)}]
set north [expr {min([$die yMax], $north + $margin)}]
puts "route: window [expr {$west / $dbu}] [expr {$south / $dbu}] [expr {$east / $dbu}] [expr {$north / $dbu}] um"

# A start shape that a cut removes: on Metal1 or Via1 over the cut pin, or a
# tie stub (a vertical Metal2 piece) ending on such a via
proc cut_shapes {net_name} {
    global cuts
    lmap cut $cuts { if {[lindex $cut 0] eq $net_name} { lrange $cut 3 6 } else continue }
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# A branch of a start net joins it on one of its own Metal2 or Metal3 wires,
# the one nearest its first new load, which becomes the branch's pin here
set junctions [dict create]
foreach branch $branches {
    lassign $branch name parent
    if {$name eq $parent} continue
    set load [lindex $branch 3]
    set box [[[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] getBBox]
    dict lappend junctions $parent [list $name [$box xCenter] [$box yCenter]]
}

# A wire piece whose centre line ends inside a pin's box
proc ends_on {rect pin} {
    lassign $pin px1 py1 px2 py2
    foreach end [piece_ends $rect] {
        lassign $end x y
        if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2} {
            return 1
        }
    }
    return 0
}

# The two ends of a wire piece's centre line
proc piece_ends {rect} {
    lassign $rect x1 y1 x2 y2
    if {$x2 - $x1 > $y2 - $y1} {
        set half [expr {($y2 - $y1) / 2}]
        list [list [expr {$x1 + $half}] [expr {$y1 + $half}]] [list [expr {$x2 - $half}] [expr {$y1 + $half}]]
    } else {
        set half [expr {($x2 - $x1) / 2}]
        list [list [expr {$x1 + $half}] [expr {$y1 + $half}]] [list [expr {$x1 + $half}] [expr {$y2 - $half}]]
    }
}

proc spare_apart_rect {a b gap} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 >= $bx2 + $gap || $bx1 >= $ax2 + $gap || $ay1 >= $by2 + $gap || $by1 >= $ay2 + $gap}
}

proc touches {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc rect_distance {rect x y} {
    lassign $rect x1 y1 x2 y2
    expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}
}

# Held wires as obstructions. A branch's own net stays held beside its
# joint, so that other branches keep clear of it; where the branch overlaps
# it, the router counts a short against an obstruction, which is the same
# net and is left out of the count below.
set joints {}
set own_pieces [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set skipped 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins [cut_shapes [$net getName]]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
            # Each of the via's layers with its own rectangle, placed by the
            # via's outline
            set via [$shape getTechVia]
            set outline [$via getBBox]
            set dx [expr {[$shape xMin] - [$outline xMin]}]
            set dy [expr {[$shape yMin] - [$outline yMin]}]
            set pieces {}
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq "NULL"} continue
                lappend pieces [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]] [[$box getTechLayer] getName]
            }
            lappend shapes [list $rect [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] 1 $pieces]
        } else {
            set layer [[$shape getTechLayer] getName]
            lappend shapes [list $rect [list $layer] 0 [list $rect $layer]]
        }
    }

    # Cut vias, then the stubs that only they used
    set cut_vias {}
    foreach item $shapes {
        lassign $item rect layers is_via
        if {!$is_via || "Metal1" ni $layers} continue
        foreach pin $pins {
            if {[overlaps $rect $pin]} {
                lappend cut_vias $rect
            }
        }
    }
    # A start net's Metal2 pieces that end on a cut pin go with its via, and
    # so does a Via2 at their other end, or stacked on the cut via, that no
    # other Metal2 of the net meets
    set trimmed {}
    set far_ends [lmap via $cut_vias { list [expr {([lindex $via 0] + [lindex $via 2]) / 2}] [expr {([lindex $via 1] + [lindex $via 3]) / 2}] }]
    if {![string match spare_* [$net getName]]} {
        foreach item $shapes {
            lassign $item rect layers is_via
            if {$is_via || $layers ne "Metal2"} continue
            foreach pin $pins {
                if {[ends_on $rect $pin]} {
                    lappend trimmed $rect
                    lappend far_ends {*}[piece_ends $rect]
                }
            }
        }
        foreach item $shapes {
            lassign $item rect layers is_via
            if {!$is_via || [lindex $layers 0] ne "Metal2"} continue
            set centre [list [expr {([lindex $rect 0] + [lindex $rect 2]) / 2}] [expr {([lindex $rect 1] + [lindex $rect 3]) / 2}]]
            if {[lsearch -exact $far_ends $centre] < 0} continue

            set met 0
            foreach other $shapes {
                lassign $other other_rect other_layers other_is_via
                if {$other_is_via || $other_layers ne "Metal2" || [lsearch -exact $trimmed $other_rect] >= 0} continue
                if {[touches $other_rect $rect]} {
                    set met 1
                }
            }
            if {!$met} {
                lappend trimmed $rect
            }
        }
    }

    # The shapes that still reach the driver once the cuts are made: a branch
    # joins only those, since a cut may leave a piece of the net floating
    set removed [concat $trimmed $cut_vias]
    foreach item $shapes {
        lassign $item rect layers is_via
        foreach pin $pins {
            if {[lindex $layers 0] eq "Metal1" && !$is_via && [overlaps $rect $pin]} {
                lappend removed $rect
            }
        }
    }
    set reached {}
    if {[dict exists $junctions [$net getName]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                set driver [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$driver eq ""} {
            error "route: [$net getName] has no driver"
        }
        set live {}
        foreach item $shapes {
            if {[lsearch -exact $removed [lindex $item 0]] < 0} {
                lappend live $item
            }
        }
        set front {}
        for {set index 0} {$index < [llength $live]} {incr index} {
            foreach {piece layer} [lindex $live $index 3] {
                if {$layer eq "Metal1" && [touches $piece $driver]} {
                    lappend front $index
                    break
                }
            }
        }
        set seen $front
        while {[llength $front]} {
            set next {}
            foreach index $front {
                foreach {piece layer} [lindex $live $index 3] {
                    for {set other 0} {$other < [llength $live]} {incr other} {
                        if {[lsearch -exact $seen $other] >= 0} continue
                        foreach {other_piece other_layer} [lindex $live $other 3] {
                            if {$other_layer eq $layer && [touches $piece $other_piece]} {
                                lappend seen $other
                                lappend next $other
                                break
                            }
                        }
                    }
                }
            }
            set front $next
        }
        set reached [lmap index $seen { lindex $live $index 0 }]
    }

    if {[dict exists $junctions [$net getName]]} {
        foreach junction [dict get $junctions [$net getName]] {
            lassign $junction name x y
            set best ""
            foreach item $shapes {
                lassign $item rect layers is_via
                if {$is_via || $layers ni {Metal2 Metal3} || [lsearch -exact $reached $rect] < 0} continue

                # Not on a piece that reaches a pin the net loses
                set near_cut 0
                foreach pin $pins {
                    lassign $pin px1 py1 px2 py2
                    if {[overlaps $rect [list [expr {$px1 - $cut_clearance}] [expr {$py1 - $cut_clearance}] \
                            [expr {$px2 + $cut_clearance}] [expr {$py2 + $cut_clearance}]]]} {
                        set near_cut 1
                    }
                }
                if {$near_cut} continue
                set distance [rect_distance $rect $x $y]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $item]
                }
            }
            if {$best eq ""} {
                error "route: [$net getName] has no Metal2 or Metal3 wire to join that reaches its driver"
            }
            lappend joints [list $name {*}[lrange [lindex $best 1] 0 2] [$net getName]]
        }
    }
    set net_joints [lmap joint $joints { if {[lindex $joint 4] eq [$net getName]} { set joint } else continue }]
    foreach item $shapes {
        lassign $item rect layers is_via
        set keep 1
        if {[lsearch -exact $trimmed $rect] >= 0} {
            # A trimmed Via2 keeps its Metal3 pad, so that Metal3 stays as drawn
            if {$is_via} {
                foreach {piece layer} [lindex $item 3] {
                    if {[llength $net_joints] && $layer eq "Metal3"} {
                        dict lappend own_pieces [$net getName] [list $layer $piece]
                    }
                    if {$layer eq "Metal3" && [overlaps $piece [list $west $south $east $north]]} {
                        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece
                        incr held
                    }
                }
            }
            incr skipped
            continue
        }
        foreach joint $net_joints {
            if {[lrange $joint 1 2] eq [lrange $item 0 1]} {
                set keep 0
            }
        }
        if {!$keep} continue
        foreach pin $pins {
            if {[lindex $layers 0] eq "Metal1" && !$is_via && [overlaps $rect $pin]} {
                set keep 0
            }
        }
        if {$is_via && [lsearch -exact $cut_vias $rect] >= 0} {
            set keep 0
        }
        if {!$is_via && $layers eq "Metal2" && [string match spare_* [$net getName]]} {
            lassign $rect x1 y1 x2 y2
            foreach via $cut_vias {
                lassign $via vx1 vy1 vx2 vy2
                set vx [expr {($vx1 + $vx2) / 2}]
                if {$y2 - $y1 > $x2 - $x1 && $x1 < $vx && $vx < $x2 && [overlaps $rect $via]} {
                    set keep 0
                }
            }
        }
        if {!$keep} {
            incr skipped
            continue
        }
        if {![overlaps $rect [list $west $south $east $north]]} continue
        foreach {piece layer} [lindex $item 3] {
            # The net's own metal touching its joint is left to the branch,
            # which may overlap it; its cuts stay held
            if {[llength $net_joints]} {
                dict lappend own_pieces [$net getName] [list $layer $piece]
            }
            if {[lsearch -exact [lmap joint $net_joints { lrange $joint 1 2 }] [list $piece $layer]] >= 0} continue
            if {$layer in $eco_layers} {
                odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece
                incr held
            }
        }
    }
}
puts "route: $held held shapes as obstructions, $skipped cut shapes left out"

# Only the branches stay as nets
set new_nets [lmap branch $branches { if {[lindex $branch 0] eq [lindex $branch 1]} { lindex $branch 0 } else continue }]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getName] in $new_nets} continue
    odb::dbNet_destroy $net
}
foreach joint $joints {
    lassign $joint name rect layers
    set branch [lsearch -inline -index 0 $branches $name]
    set net [odb::dbNet_create $block $name]
    foreach load [lrange $branch 3 end] {
        [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] connect $net
    }
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layers] {*}$rect
    $bpin setPlacementStatus FIRM
}
puts "route: [llength $joints] branches join their nets' wires"

# Route on Metal2 and Metal3, with Via1 onto the pins, inside the window
set_routing_layers -signal Metal2-Metal3
foreach {layer adjustment} $layer_adjustments {
    if {$layer in $eco_layers} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
set to_um [expr {1.0 / $dbu}]
foreach box [list \
    [list [$die xMin] [$die yMin] [$die xMax] $south] \
    [list [$die xMin] $north [$die xMax] [$die yMax]] \
    [list [$die xMin] $south $west $north] \
    [list $east $south [$die xMax] $north]] {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
        foreach layer {Metal2 Metal3} {
            set_global_routing_region_adjustment [list [expr {$x1 * $to_um}] [expr {$y1 * $to_um}] [expr {$x2 * $to_um}] [expr {$y2 * $to_um}]] \
                -layer $layer -adjustment 1.0
        }
    }
}
global_route -verbose
detailed_route -output_drc $layout_dir/eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal3

# The router's own count after its last round, less a branch's overlap with
# its own net's held metal
set parent_of [dict create]
foreach branch $branches {
    dict set parent_of [lindex $branch 0] [lindex $branch 1]
}
set channel [open $layout_dir/eco_route_drc.rpt r]
set text [read $channel]
close $channel
set violations 0
set own 0
foreach {match kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    set same 0
    if {[string match *obstruction* $sources] && [llength $nets] == 2} {
        set branch [lindex $nets 1]
        if {[dict exists $parent_of $branch] && [dict exists $own_pieces [dict get $parent_of $branch]]} {
            foreach item [dict get $own_pieces [dict get $parent_of $branch]] {
                lassign $item piece_layer piece
                if {$piece_layer eq $layer && [touches $piece $box]} {
                    set same 1
                }
            }
        }
    }
    if {$same} {
        incr own
    } else {
        incr violations
        puts "route: $kind, $sources, $x1 $y1 $x2 $y2 on $layer"
    }
}
if {$violations + $own != [regexp -all {violation type} $text]} {
    error "route: cannot read every entry of eco_route_drc.rpt"
}
puts "route: $violations router violations, $own overlaps of a branch with its own net"
if {$violations} {
    error "route: the branches leave $violations router violations"
}
write_def $layout_dir/branches.def
