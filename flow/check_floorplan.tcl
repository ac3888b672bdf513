# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Every failure is listed, and any one stops the run.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir pins.tcl]

set failures 0
proc fail {text} {
    global failures
    puts "check_floorplan: FAIL $text"
    incr failures
}
proc near {a b {tolerance 0.001}} {
    expr {abs($a - $b) <= $tolerance}
}

set block [ord::get_db_block]
proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Settings against the targets
# Targets of the slot: pic's portrait outline with its macro rows against the
# east core edge, unless a configuration names its own
if {![info exists target_aspect]} {
    set target_aspect 1.3
    set target_rows {u_raw0/u_mem A MX north u_raw1/u_mem A MX north u_code_rep/u_mem B R0 south
                     u_res0/u_mem M MX north u_res1/u_mem M MX north u_code_cor/u_mem C R0 south}
    set target_edges {u_raw1/u_mem {east south} u_code_rep/u_mem east u_res1/u_mem east u_code_cor/u_mem {east north}}
}

foreach {name wanted} [list start_utilization 0.54 aspect $target_aspect core_inset 30.0 pin_halo 20.0 side_halo 5.0 closed_gap 5.0 open_channel 40.0 clk_chains 7] {
    if {[set $name] != $wanted} {
        fail "setting $name is [set $name], not $wanted"
    }
}
if {![regexp {^Metal\d-Metal5$} $signal_layers]} {
    fail "signal layers $signal_layers do not end at Metal5"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {![near [expr {$die_height / $die_width}] $target_aspect 0.0001]} {
    fail "die $die_width x $die_height does not have a height of $target_aspect times its width"
}
foreach {side inset} [list west [um [expr {[$core xMin] - [$die xMin]}]] south [um [expr {[$core yMin] - [$die yMin]}]] \
        east [um [expr {[$die xMax] - [$core xMax]}]] north [um [expr {[$die yMax] - [$core yMax]}]]] {
    if {$inset < $core_inset || $inset > $core_inset + 0.5} {
        fail "core inset on the $side is $inset um"
    }
}
set figures [open $layout_dir/floorplan.txt r]
set utilization ""
foreach line [split [read $figures] "\n"] {
    regexp {^starting utilization\t(\S+)} $line -> utilization
}
close $figures
if {$utilization eq "" || ![near $utilization $start_utilization 0.005]} {
    fail "starting utilization '$utilization', not $start_utilization"
}

# Macros: rows, orientation, pin edges, keep-outs and gaps
set rows $target_rows
set row_souths [dict create]
set boxes [dict create]
foreach {name row orientation pins} $rows {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no macro $name"
        continue
    }
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $pins]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    }
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            lappend pin_y [um $y]
        }
    }
    set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set facing [expr {[tcl::mathfunc::min {*}$pin_y] > $middle ? "north" : "south"}]
    if {$facing ne $pins} {
        fail "$name has its pins to the $facing, not the $pins"
    }
    dict lappend row_souths $row [um [$box yMin]]
}
dict for {row souths} $row_souths {
    if {[tcl::mathfunc::max {*}$souths] - [tcl::mathfunc::min {*}$souths] > 0.001} {
        fail "the macros of row $row do not share their south edge"
    }
}
dict for {name edges} $target_edges {
    if {![dict exists $boxes $name]} continue
    lassign [dict get $boxes $name] x0 y0 x1 y1
    foreach edge $edges {
        set against [dict get {west {$x0 [um [$core xMin]]} east {$x1 [um [$core xMax]]} south {$y0 [um [$core yMin]]} north {$y1 [um [$core yMax]]}} $edge]
        if {![near {*}[subst $against]]} {
            fail "$name is not against the $edge core edge"
        }
    }
}

set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
proc covered {region boxes} {
    lassign $region x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 + 0.001 && $by0 <= $y0 + 0.001 && $bx1 >= $x1 - 0.001 && $by1 >= $y1 - 0.001} {
            return 1
        }
    }
    return 0
}
dict for {name box} $boxes {
    lassign $box x0 y0 x1 y1 pins
    set south_halo [expr {$pins eq "south" ? $pin_halo : $side_halo}]
    set north_halo [expr {$pins eq "north" ? $pin_halo : $side_halo}]
    set keep_out [list [expr {$x0 - $side_halo}] [expr {$y0 - $south_halo}] [expr {$x1 + $side_halo}] [expr {$y1 + $north_halo}]]
    if {![covered $keep_out $hard]} {
        fail "$name lacks a hard keep-out of $pin_halo um on its pin edge and $side_halo um elsewhere"
    }
    dict set boxes $name [lrange $box 0 3]
    dict set keep_outs $name $keep_out
}

set obstructions [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend obstructions [[$box getTechLayer] getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
        lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap [expr {max($gap_x, $gap_y)}]
        set pair "[lindex $names $i] and [lindex $names $j]"
        if {$gap <= 0} {
            fail "$pair overlap or abut"
        } elseif {$gap >= $open_channel} {
            continue
        } elseif {![near $gap $closed_gap]} {
            fail "$pair are $gap um apart, neither closed ($closed_gap) nor open ($open_channel)"
        } else {
            if {$gap_x > 0} {
                set channel [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
            } else {
                set channel [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            }
            if {![covered $channel $hard]} {
                fail "the closed gap between $pair has no hard placement blockage"
            }
            foreach layer $gap_blocked_layers {
                if {![dict exists $obstructions $layer] || ![covered $channel [dict get $obstructions $layer]]} {
                    fail "the closed gap between $pair is open to routing on $layer"
                }
            }
        }
    }
}

# Nothing but the wrapper's register on a macro's read data
foreach {name row orientation pins} $rows {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? [[$load getMTerm] getName] : [continue]} }]
        if {$loads ne "D"} {
            fail "$name [[$iterm getMTerm] getName] drives $loads, not one register"
        }
    }
}

# No standard cell in a keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict for {name keep_out} $keep_outs {
        lassign $keep_out x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells stand in macro keep-outs"
}

# Pins: sides, order and layers
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

if {![info exists pin_order_file]} {
    set column_east [lindex [dict get $boxes u_code_cor/u_mem] 0]
    set previous -1
    foreach pin [concat {*}[dict values $west_groups]] {
        lassign [pin_place $pin] x y layer
        if {$x eq ""} {
            fail "west pin $pin is not placed"
            continue
        }
        if {$x > [um [$die xMin]] + 1.0 || $layer ne $west_pin_layer} {
            fail "pin $pin is not on the west edge on $west_pin_layer"
        }
        if {$y <= $previous} {
            fail "pin $pin is out of order on the west edge"
        }
        set previous $y
    }
    set previous -1
    foreach pin [concat {*}[dict values $north_groups]] {
        lassign [pin_place $pin] x y layer
        if {$x eq ""} {
            fail "north pin $pin is not placed"
            continue
        }
        if {$y < [um [$die yMax]] - 1.0 || $layer ne $north_pin_layer} {
            fail "pin $pin is not on the north edge on $north_pin_layer"
        }
        if {$x <= $previous || $x >= $column_east} {
            fail "pin $pin is out of order or beyond the logic column on the north edge"
        }
        set previous $x
    }
} else {
    # The pin-order file's sections, each edge in its order, inside the core's
    # span, and every signal port listed
    set sections [dict create]
    set channel [open $pin_order_file r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {[regexp {^#([NSEW])$} $line -> side]} {
            dict set sections $side {}
        } elseif {$line ne ""} {
            dict lappend sections $side $line
        }
    }
    close $channel
    set listed [concat {*}[dict values $sections]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
            fail "pin [$bterm getName] is in no section of $pin_order_file"
        }
    }
    foreach side {S E} {
        if {[dict exists $sections $side] && [llength [dict get $sections $side]]} {
            fail "$pin_order_file puts pins on the [dict get {S south E east} $side] edge"
        }
    }
    set edge_layers [dict create W $west_pin_layer N $north_pin_layer]
    dict for {side pins} $sections {
        set previous -1
        foreach pin $pins {
            lassign [pin_place $pin] x y layer
            if {$x eq ""} {
                fail "pin $pin is not placed"
                continue
            }
            switch $side {
                W {
                    set on_edge [expr {$x <= [um [$die xMin]] + 1.0}]
                    set along $y
                    set inside [expr {$y > [um [$core yMin]] && $y < [um [$core yMax]]}]
                }
                N {
                    set on_edge [expr {$y >= [um [$die yMax]] - 1.0}]
                    set along $x
                    set inside [expr {$x > [um [$core xMin]] && $x < [um [$core xMax]]}]
                }
                default {
                    fail "pin $pin is on side $side"
                    continue
                }
            }
            if {!$on_edge || $layer ne [dict get $edge_layers $side]} {
                fail "pin $pin is not on the $side edge on [dict get $edge_layers $side]"
            }
            if {$along <= $previous || !$inside} {
                fail "pin $pin is out of order or beyond the core's span on the $side edge"
            }
            set previous $along
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $strap_layer} {
                    fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    } elseif {[lsearch -exact {Metal1 Metal2 Metal3 Metal4 Metal5} [lindex [pin_place [$bterm getName]] 2]] < 0} {
        fail "pin [$bterm getName] is not on a signal layer"
    }
}

# Power: nothing on TopMetal2
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail "supply wiring of [$net getName] on TopMetal2"
                break
            }
        }
    }
}

# Scan chains: follow each from scan_in to scan_out
set channel [open $layout_dir/synchronizers.txt r]
set synchronizers [split [string trim [read $channel]] "\n"]
close $channel
set domain [dict create]
foreach clock {clk cfg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domain [string map {\\ {}} [get_full_name $cell]] $clock
    }
}
set first_stages [dict create]
foreach unit [scan_units $synchronizers] {
    if {[llength $unit] > 1} {
        set name [plain_name [lindex $unit 0]]
        dict set first_stages $name [file dirname $name]
    }
}
# The next scan input or scan output reached from a net through buffers and
# inverters, which repair puts on long chain wires
proc scan_successors {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {$depth < 20 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

set chain_file $layout_dir/scan_chains.txt
file delete $chain_file
set chained [dict create]
set lengths {}
set chain_clocks {}
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
    set wanted_clock [expr {$chain < $clk_chains ? "clk" : "cfg_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL"} {
        set next [lsearch -all -inline -index 0 [scan_successors $net] flop]
        set port [lsearch -all -inline -index 0 [scan_successors $net] port]
        if {[list port "scan_out\[$chain\]"] in $port && ![llength $next]} {
            set ended 1
            break
        }
        if {[llength $next] != 1} {
            fail "chain $chain leads to [llength $next] scan inputs after $length flops"
            break
        }
        set flop [lindex $next 0 1]
        set name [plain_name $flop]
        if {[dict exists $chained $name]} {
            fail "chain $chain passes $name twice"
            break
        }
        dict set chained $name $chain
        if {![dict exists $domain $name] || [dict get $domain $name] ne $wanted_clock} {
            fail "chain $chain holds $name, which is not clocked by $wanted_clock"
        }
        set net [[$flop findITerm Q] getNet]
        set last $name
        incr length
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict exists $first_stages $last]} {
        fail "chain $chain ends on the synchronizer first stage $last"
    }
    lappend lengths $length
    lappend chain_clocks $wanted_clock
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![dict exists $chained [plain_name $inst]]} {
        fail "scan flop [plain_name $inst] is in no chain"
    }
    if {[dict exists $scan_swap [[$inst getMaster] getName]]} {
        fail "flop [plain_name $inst] was not swapped to a scan flop"
    }
}
dict for {stage path} $first_stages {
    foreach iterm [[[[$block findInst [string map {[ \\[ ] \\]} $stage]] findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string first "$path/" [plain_name [$iterm getInst]]] != 0} {
            fail "synchronizer first stage $stage feeds [plain_name [$iterm getInst]]"
        }
    }
}
set compute_lengths [lrange $lengths 0 end-1]
if {[tcl::mathfunc::max {*}$compute_lengths] - [tcl::mathfunc::min {*}$compute_lengths] > 2} {
    fail "clk chains are uneven: $compute_lengths"
}

puts "check_floorplan: chains $lengths"
if {$failures} {
    error "check_floorplan: $failures failures"
}

# Chains for the scan shift check to compare with the netlist that it traces
set channel [open $chain_file w]
puts $channel "# Scan chains of [file tail $::env(PIC_STAGE_IN)] traced by flow/check_floorplan.tcl: index clock length"
set chain 0
foreach length $lengths clock $chain_clocks {
    puts $channel "$chain $clock $length"
    incr chain
}
close $channel
puts "check_floorplan: PASS"
