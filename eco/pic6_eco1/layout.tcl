# pic6 ECO 1: STATUS.SATURATED added to release 1.1's routed database
#
# The gates below are the difference between release 1.1's synthesis and the
# patched RTL's (doc/plan.rst, "pic6 ECO 1"). No start cell is moved or
# removed. New cells go into free sites near their loads, fillers are taken out
# only where a new cell lands, and the nets that gain or lose a pin are routed
# while every other wire is held.

source flow/setup.tcl
source [file join $flow_dir checks.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set max_fanout 8

proc um {dbu} {
    format %.2f [expr {$dbu / 1000.0}]
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix - $x) + abs($iy - $y)}
}

# Start figures
extract_parasitics -for_timing
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts "eco: start worst slack setup [format %.3f $setup_before] ns, hold [format %.3f $hold_before] ns"

# Start placement, and the registers by their RTL names
set start_places [dict create]
set registers [dict create]
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
        continue
    }
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name $inst] -> register]} {
        dict set registers $register $inst
    }
}
puts "eco: [dict size $start_places] start cells, [llength $fillers] fillers"

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start database"
    }
    dict get $::registers $name
}

proc q_net {name} {
    [[register $name] findITerm Q] getNet
}

# Fillers out, every start cell locked
foreach filler $fillers {
    odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# New cells and nets. Each cell is named for its step and lands in the unit of
# its loads.
set new_cells {}
set new_nets {}
set touched_nets {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    return $net
}

proc new_cell {master name pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net} $pins {
        if {[lsearch -exact $::new_nets $net] < 0} {
            lappend ::touched_nets $net
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::new_cells $inst
    return $inst
}

proc gate {master name inputs output} {
    set net [new_net "${name}_[string tolower $output]"]
    new_cell $master $name [concat $inputs [list $output $net]]
    return $net
}

# Combiner: a sum is clamped when bits 27 to 25 of the scaled value plus the
# rounding half are not all equal. The half carries into bit 25 only when bits
# 15 to 24 are all ones, and then the top bits are in range only as 111 or 110.
foreach channel {i q} {
    for {set bit 15} {$bit <= 27} {incr bit} {
        set s($bit) [q_net "u_combiner/scaled_${channel}\[$bit\]"]
    }
    set low_a [gate sg13g2_nand4_1 u_combiner/eco1_low_a_$channel [list A $s(15) B $s(16) C $s(17) D $s(18)] Y]
    set low_b [gate sg13g2_nand4_1 u_combiner/eco1_low_b_$channel [list A $s(19) B $s(20) C $s(21) D $s(22)] Y]
    set low_c [gate sg13g2_nand2_1 u_combiner/eco1_low_c_$channel [list A $s(23) B $s(24)] Y]
    set carry [gate sg13g2_nor3_1 u_combiner/eco1_carry_$channel [list A $low_a B $low_b C $low_c] Y]
    set same_high [gate sg13g2_xnor2_1 u_combiner/eco1_same_high_$channel [list A $s(27) B $s(26)] Y]
    set same_low [gate sg13g2_xnor2_1 u_combiner/eco1_same_low_$channel [list A $s(26) B $s(25)] Y]
    set equal [gate sg13g2_and2_1 u_combiner/eco1_equal_$channel [list A $same_high B $same_low] X]
    set top_set [gate sg13g2_and2_1 u_combiner/eco1_top_set_$channel [list A $s(27) B $s(26)] X]
    set in_range($channel) [gate sg13g2_mux2_1 u_combiner/eco1_in_range_$channel [list A0 $equal A1 $top_set S $carry] X]
}
set clamp [gate sg13g2_nand2_1 u_combiner/eco1_clamp [list A $in_range(i) B $in_range(q)] Y]
set clamped [new_net "u_combiner/clamped"]
set clamped_flop [new_cell sg13g2_sdfrbpq_1 {u_combiner/clamped$_DFF_P_} [list D $clamp Q $clamped]]

# Registers: the compute-side start of a STATUS access (state IDLE, request
# and configuration side running, no memory access), its read of bit 4 and its
# clear of bit 4
for {set bit 0} {$bit < 12} {incr bit} {
    set address($bit) [q_net "u_reg_port/held_addr\[$bit\]"]
}
set held_we [q_net u_reg_port/held_we]
set held_bit [q_net "u_reg_port/held_wdata\[4\]"]
set upper_a [gate sg13g2_nor4_1 u_regs/eco1_upper_a [list A $address(2) B $address(3) C $address(4) D $address(5)] Y]
set upper_b [gate sg13g2_nor4_1 u_regs/eco1_upper_b [list A $address(6) B $address(7) C $address(8) D $address(9)] Y]
set upper_c [gate sg13g2_nor2_1 u_regs/eco1_upper_c [list A $address(10) B $address(11)] Y]
set idle [gate sg13g2_nor2_1 u_regs/eco1_idle [list A [q_net "u_regs/state\[0\]"] B [q_net "u_regs/state\[1\]"]] Y]
set address_miss [gate sg13g2_nand4_1 u_regs/eco1_address_miss [list A $upper_a B $upper_b C $upper_c D $address(0)] Y]
set start_miss [gate sg13g2_nand4_1 u_regs/eco1_start_miss \
    [list A $address(1) B $idle C [q_net u_regs/u_req_sync/data_out] D [q_net u_regs/u_cfg_reset_sync/data_out]] Y]
set status_access [gate sg13g2_nor3_1 u_regs/eco1_status_access [list A $address_miss B $start_miss C [q_net u_regs/memory_busy]] Y]

# Bus bits are kept in the database with escaped brackets, as synthesis named them
set status_bit [new_net {u_regs/status\[4\]}]
set read_miss [gate sg13g2_nand3b_1 u_regs/eco1_read_miss [list A_N $held_we B $status_access C $status_bit] Y]
set read_data [register "u_regs/read_data\[4\]"]
set read_data_d [[$read_data findITerm D] getNet]
set lost_pins [list $read_data_d]
[$read_data findITerm D] disconnect
set read_data_next [gate sg13g2_nand2b_1 u_regs/eco1_read_data [list A_N $read_data_d B $read_miss] Y]
[$read_data findITerm D] connect $read_data_next

set keep [gate sg13g2_nand3_1 u_regs/eco1_keep [list A $status_access B $held_we C $held_bit] Y]
set hold_miss [gate sg13g2_nand2_1 u_regs/eco1_hold_miss [list A $status_bit B $keep] Y]
set set_miss [gate sg13g2_nand2_1 u_regs/eco1_set_miss [list A [q_net u_canceller/select_valid] B $clamped] Y]
set status_next [gate sg13g2_nand2_1 u_regs/eco1_status_next [list A $hold_miss B $set_miss] Y]
set status_flop [new_cell sg13g2_sdfrbpq_1 {u_regs/status\[4\]$_DFFE_PN0P_} [list D $status_next Q $status_bit]]

# Placement: each new cell aims at the mean place of the cells on its nets, in
# four rounds so that cells fed only by new cells follow them. It then takes
# the nearest free sites, those of fillers, over which no routed wire of
# Metal1 or Metal2 comes near its pins. The start's wiring can then stay as it
# is.
proc mean_place {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        set place [mean_place $inst]
        if {[llength $place]} {
            set target($inst) $place
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
        }
    }
}

# Runs of filler sites along each row
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set runs {}
set previous {}
foreach filler [lsort -integer -index 3 [lsort -integer -index 2 $fillers]] {
    lassign $filler name master x y
    set x_end [expr {$x + [[$db findMaster $master] getWidth]}]
    lassign $previous run_y run_start run_end
    if {[llength $previous] && $run_y == $y && $run_end == $x} {
        set previous [list $y $run_start $x_end]
    } else {
        if {[llength $previous]} {
            lappend runs $previous
        }
        set previous [list $y $x $x_end]
    }
}
lappend runs $previous

# Shapes of the routed nets, by 10 um square, with their layers and nets
set square 10000
set wiring [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $layers $net]
        for {set i [expr {[$shape xMin] / $square}]} {$i <= [$shape xMax] / $square} {incr i} {
            for {set j [expr {[$shape yMin] / $square}]} {$j <= [$shape yMax] / $square} {incr j} {
                dict lappend wiring "$i,$j" $box
            }
        }
    }
}

# Nets with shapes on LAYERS within a box
proc wiring_near {x1 y1 x2 y2 layers} {
    set found {}
    for {set i [expr {$x1 / $::square}]} {$i <= $x2 / $::square} {incr i} {
        for {set j [expr {$y1 / $::square}]} {$j <= $y2 / $::square} {incr j} {
            if {![dict exists $::wiring "$i,$j"]} continue
            foreach box [dict get $::wiring "$i,$j"] {
                lassign $box a b c d on net
                if {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} {
                    foreach layer $layers {
                        if {[lsearch -exact $on $layer] >= 0} {
                            lappend found $net
                            break
                        }
                    }
                }
            }
        }
    }
    lsort -unique $found
}

# Pin shapes of a master placed at x y in a row of the given orientation
proc pin_boxes {master orient x y} {
    set height [$master getHeight]
    set boxes {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set y_low [$box yMin]
                set y_high [$box yMax]
                if {$orient eq "MX"} {
                    set y_low [expr {$height - [$box yMax]}]
                    set y_high [expr {$height - [$box yMin]}]
                }
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $y_low}] [expr {$x + [$box xMax]}] [expr {$y + $y_high}]]
            }
        }
    }
    return $boxes
}

# Room kept round each pin for its via and the spacing to a wire
set pin_margin 600

proc pins_clear {master orient x y} {
    foreach pin [pin_boxes $master $orient $x $y] {
        lassign $pin x1 y1 x2 y2
        set m $::pin_margin
        if {[llength [wiring_near [expr {$x1 - $m}] [expr {$y1 - $m}] [expr {$x2 + $m}] [expr {$y2 + $m}] {Metal1 Metal2}]]} {
            return 0
        }
    }
    return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $new_cells {
    set master [$inst getMaster]
    set width [$master getWidth]
    lassign $target($inst) target_x target_y
    set aim [expr {$target_x - $width / 2}]
    set candidates {}
    set index 0
    foreach run $runs {
        lassign $run y run_start run_end
        if {$run_end - $run_start >= $width} {
            set x [expr {min(max($aim, $run_start), $run_end - $width)}]
            set x [expr {$run_start + (($x - $run_start) / $site_width) * $site_width}]
            lappend candidates [list [expr {abs($x - $aim) + abs($y - $target_y)}] $index $x]
        }
        incr index
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate gap index x
        lassign [lindex $runs $index] y run_start run_end
        set orient [dict get $row_orient $y]
        if {![pins_clear $master $orient $x $y]} continue
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set runs [lreplace $runs $index $index [list $y $run_start $x] [list $y [expr {$x + $width}] $run_end]]
        set placed 1
        break
    }
    if {!$placed} {
        error "eco: no free sites for [$inst getName]"
    }
}

# Clock, reset, scan enable and chain of the two new flops. Neither register
# is behind a clock gate, so the clock is the nearest leaf of clk's own tree
# with room for one more sink. The reset and scan enable come the same way
# from nets that serve the unit's own registers.
proc nearest_net {flop pin from_registers} {
    lassign [$flop getLocation] x y
    set best NULL
    set best_distance 0
    foreach register $from_registers {
        set net [[$register findITerm $pin] getNet]
        if {[loads $net] >= $::max_fanout} continue
        set source [driver_of $net]
        set place [expr {$source eq "NULL" ? $register : $source}]
        set gap [distance $place $x $y]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco: no $pin net with room near [$flop getName]"
    }
    return $best
}

# Clock port at the root of a clock net, through buffers and clock gates
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set source [driver_of $net]
        if {$source eq "NULL"} {
            return ""
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            set input [$source findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

# A chain is joined ahead of the nearest scan flop of the same clock whose
# scan input comes from another register, so that no synchronizer pair is
# split and no chain end moves
proc chain_successor {flop clock_net} {
    set root [clock_root $clock_net]
    set roots [dict create]
    lassign [$flop getLocation] x y
    set best NULL
    set best_distance 0
    dict for {name register} $::registers {
        if {[string match *sync* $name] || [$register findITerm SCD] eq "NULL"} continue
        set net [[$register findITerm SCD] getNet]
        set source [driver_of $net]
        if {$source eq "NULL" || [[$source getMaster] findMTerm SCD] eq "NULL"} continue
        if {[string match *sync* [plain_name $source]]} continue
        set register_clock [[$register findITerm CLK] getNet]
        if {![dict exists $roots $register_clock]} {
            dict set roots $register_clock [clock_root $register_clock]
        }
        if {[dict get $roots $register_clock] ne $root} continue
        set gap [distance $register $x $y]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $register
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        error "eco: no chain to join near [$flop getName]"
    }
    return $best
}

proc hook_up {flop unit_registers reset_registers} {
    set clock [nearest_net $flop CLK $::leaf_registers]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm RESET_B] connect [nearest_net $flop RESET_B $reset_registers]
    [$flop findITerm SCE] connect [nearest_net $flop SCE $unit_registers]
    set successor [chain_successor $flop $clock]
    set chain_net [[$successor findITerm SCD] getNet]
    [$successor findITerm SCD] disconnect
    lappend ::lost_pins $chain_net
    [$successor findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCD] connect $chain_net
    foreach pin {CLK RESET_B SCE SCD} {
        lappend ::touched_nets [[$flop findITerm $pin] getNet]
    }
    puts "eco: [plain_name $flop] clocked by [$clock getName], chained ahead of [plain_name $successor]"
}

set combiner_registers {}
set unreset_registers {}
set status_registers {}
set leaf_registers {}
dict for {name register} $registers {
    if {[string match {clknet_leaf_*_clk} [[[$register findITerm CLK] getNet] getName]]} {
        lappend leaf_registers $register
    }
    if {[string match {u_combiner/*} $name] && [string match {*$_DFF_P_} [plain_name $register]]} {
        lappend combiner_registers $register
        lappend unreset_registers $register
    }
    if {[regexp {^u_regs/status\[[0-3]\]$} $name]} {
        lappend status_registers $register
    }
}
hook_up $clamped_flop $combiner_registers $unreset_registers
hook_up $status_flop $status_registers $status_registers

# Fillers back where no new cell landed, and new fillers in what is left of
# the gaps
set taken {}
foreach inst $new_cells {
    lappend taken [$inst getBBox]
}
set restored 0
set removed {}
foreach filler $fillers {
    lassign $filler name master x y orient
    set master_cell [$db findMaster $master]
    set x_max [expr {$x + [$master_cell getWidth]}]
    set y_max [expr {$y + [$master_cell getHeight]}]
    set overlaps 0
    foreach box $taken {
        if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
            set overlaps 1
            break
        }
    }
    if {$overlaps} {
        lappend removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
puts "eco: [llength $removed] fillers removed, $restored restored"

# Incremental routing of the nets that gained or lost a pin. A net that lost
# one is routed anew, and one that only gained a pin keeps its wires, which
# the router extends to the new pins.
set touched_nets [lsort -unique [concat $touched_nets $new_nets [list $read_data_d]]]
foreach net [lsort -unique $lost_pins] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Every other routed net is held: its wires become special wires for the
# detailed route, which routes round them and moves none, and are given back
# after it
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $touched_nets $net] >= 0} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
}
puts "eco: [llength $held] nets held"

# The router marks tapers on the wires of every net with a non-default rule
# at its end, held or not, so held nets lose their rule until the repair
# round is over
set held_rules [dict create]
foreach net $held {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set held_rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}

proc release {net {with_rule 1}} {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {$with_rule && [dict exists $::held_rules $net]} {
        $net setNonDefaultRule [dict get $::held_rules $net]
        dict unset ::held_rules $net
    }
}

# Where a new branch still breaks a rule, the router gets more room: a held
# net that it runs into is released and may be moved aside, and failing that
# the start net whose extended wire breaks the rule is routed anew. The
# script allows one release for each start net that gained a pin.
set released {}
set renewed {}
set route_options [list -output_drc $layout_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_options -droute_end_iter 8
for {set round 0} {$round < 4} {incr round} {
    set report [open $layout_dir/eco_drc.rpt r]
    set text [read $report]
    close $report
    set changes 0
    foreach violation [lrange [split $text "\n"] 0 end] {
        if {[regexp {^violation type: (.*)$} $violation -> kind]} {
            continue
        }
        if {[regexp {^\s*srcs: (.*)$} $violation -> sources]} {
            set source_nets [regexp -all -inline {net:(\S+)} $sources]
            continue
        }
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $violation -> x1 y1 x2 y2 layer]} {
            continue
        }
        lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }] x1 y1 x2 y2
        set freed 0
        if {$kind ne "Same Net"} {
            foreach net [wiring_near [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}] [list $layer]] {
                if {[lsearch -exact $held $net] >= 0 && [lsearch -exact $released $net] < 0} {
                    release $net
                    lappend released $net
                    incr freed
                    puts "eco: [$net getName] released for the router"
                }
            }
        }
        if {!$freed} {
            foreach {all name} $source_nets {
                set net [$block findNet $name]
                if {$net ne "NULL" && [lsearch -exact $touched_nets $net] >= 0 && [lsearch -exact $renewed $net] < 0 && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    lappend renewed $net
                    incr freed
                    puts "eco: [$net getName] routed anew"
                }
            }
        }
        incr changes $freed
    }
    if {!$changes} break
    detailed_route {*}$route_options -droute_end_iter 8
}
if {[regexp {violation type} [read [set report [open $layout_dir/eco_drc.rpt r]]]]} {
    detailed_route {*}$route_options
}
close $report
set gained [expr {[llength $touched_nets] - [llength $new_nets]}]
if {[llength $released] > $gained} {
    error "eco: [llength $released] held nets released, more than the $gained start nets that gained a pin"
}
foreach net $held {
    if {[lsearch -exact $released $net] < 0} {
        release $net 0
    }
}
close_open_routes

# Repair round on extracted wires, start cells still locked. Its hold target
# is sign-off's own, not the flow's margin: the start met the margin by
# 0.100 ns, and a repair for the new scan hops' last picoseconds of margin
# would also rework tie cells of the macros, which the ECO leaves alone.
repair_after_route $setup_margin 0
dict for {net rule} $held_rules {
    $net setNonDefaultRule $rule
}

# No start cell may have moved or gone
set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation]] ne [lrange $place 0 1]} {
        puts "eco: start cell $name moved or removed"
        incr moved
    }
}
if {$moved} {
    error "eco: $moved start cells moved or removed"
}
dict for {name place} $start_places {
    [$block findInst $name] setPlacementStatus [lindex $place 2]
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}

# Final checks, as in the flow's last stage
check_placement
check_constrained
check_macros
check_supplies
set violations [router_violations $layout_dir/final_drc.rpt]
if {$violations} {
    error "eco: $violations router violations left"
}

# Record of the change
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
        lappend added $inst
    }
}
set record [open $layout_dir/eco_change.txt w]
puts $record "# Cells added by eco/pic6_eco1/layout.tcl, then fillers removed, then nets routed again"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $record "cell\t[plain_name $inst]\t[[$inst getMaster] getName]\t[um $x]\t[um $y]"
}
foreach name $removed {
    puts $record "filler removed\t$name"
}
foreach net $touched_nets {
    puts $record "net\t[$net getName]"
}
foreach net $released {
    puts $record "net released\t[$net getName]"
}
close $record

# Timing on extracted wires
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $layout_dir/final_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 -corner slow >> $layout_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $layout_dir/final_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 -corner fast >> $layout_dir/final_hold.rpt
report_checks -path_delay max -through [get_pins -of_objects [get_cells {u_regs/eco1_* u_combiner/eco1_*}]] -format full_clock_expanded -digits 3 -corner slow > $layout_dir/eco_setup.rpt
report_clock_latency -digits 3 > $layout_dir/final_latency.rpt
set figures [open $layout_dir/final.txt w]
puts $figures "setup worst slack before the change, ns\t[format %.3f $setup_before]"
puts $figures "hold worst slack before the change, ns\t[format %.3f $hold_before]"
puts $figures "setup worst slack, ns\t[format %.3f [worst_slack -max]]"
puts $figures "setup total negative slack, ns\t[format %.3f [total_negative_slack -max]]"
puts $figures "hold worst slack, ns\t[format %.3f [worst_slack -min]]"
puts $figures "router violations\t$violations"
puts $figures "cells added\t[llength $added]"
puts $figures "fillers removed\t[llength $removed]"
puts $figures "nets routed again\t[llength $touched_nets]"
puts $figures "held nets released\t[llength $released]"
puts $figures "cells\t[llength [$block getInsts]]"
close $figures

write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
