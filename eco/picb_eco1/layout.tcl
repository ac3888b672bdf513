# picb ECO 1: DROPPED saturates at 0xFFFF, made from picb's spare cells
#
# Both clock gates of the DROPPED counter take the drop enable. The change
# ANDs that enable with the inverse of a 16-bit all-ones detect: four NAND4
# over the count, a NOR4, an inverter and an AND2, and a buffer in front of
# the AND2, each bound to the nearest free spare of its type. No cell is added, moved or resized. This session
# changes the connections only and lists the wiring that the router's scratch
# session (route.tcl) draws and splice.py cuts and joins.

source flow/setup.tcl
set block [ord::get_db_block]
set_extraction_rules_file $platform_dir/rcx_patterns.rules

proc um {dbu} {
    format %.2f [expr {$dbu / 1000.0}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Start figures
extract_parasitics -for_timing
puts "eco: start worst slack setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# The counter's registers in bit order, by their RTL names
set counter {}
for {set bit 0} {$bit < 16} {incr bit} {
    set found NULL
    foreach inst [$block getInsts] {
        if {[string match "u_estimate_in/dropped\\\[$bit\\\]\$_*" [plain_name $inst]]} {
            set found $inst
        }
    }
    if {$found eq "NULL"} {
        error "eco: no register u_estimate_in/dropped\[$bit\]"
    }
    lappend counter $found
}

# The clock gates in front of them, back through the tree's buffers, and
# their common enable
set gates {}
foreach flop $counter {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            error "eco: no clock gate in front of [plain_name $flop]"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GATE] ne "NULL"} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {[lsearch -exact $gates $inst] < 0} {
        lappend gates $inst
    }
}
set enable [[[lindex $gates 0] findITerm GATE] getNet]
foreach gate $gates {
    if {[[$gate findITerm GATE] getNet] ne $enable} {
        error "eco: the counter's clock gates take different enables"
    }
}
puts "eco: [llength $gates] clock gates on enable [$enable getName]"

# Free spares: every spare gate whose output drives nothing
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_flop [$inst getName]]} continue
    if {[string match *_tielo [$inst getName]] || [string match *_tiehi [$inst getName]]} continue
    if {[[output_iterm $inst] getNet] eq "NULL"} {
        lappend free $inst
    }
}

# Nearest free spare of a type to a point
proc bind {master point} {
    global free bound
    lassign $point x y
    set best ""
    foreach inst $free {
        if {[[$inst getMaster] getName] ne $master} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "eco: no free $master left"
    }
    set inst [lindex $best 1]
    set free [lsearch -all -inline -exact -not $free $inst]
    lappend bound [list $inst $master [lindex $best 0] $point]
    return $inst
}

# The cone on spares, each bound near what it connects
set bound {}
set detects {}
for {set group 0} {$group < 4} {incr group} {
    set flops [lrange $counter [expr {4 * $group}] [expr {4 * $group + 3}]]
    lappend detects [bind sg13g2_nand4_1 [mean_point $flops]]
}
set all_ones_gate [bind sg13g2_nor4_1 [mean_point $detects]]
set inverter [bind sg13g2_inv_1 [centre $all_ones_gate]]
set enable_gate [bind sg13g2_and2_1 [mean_point [concat $inverter $gates]]]

# The old enable reaches the AND2 with its long Metal4 and Metal5 routes, whose
# area on the AND2's small input alone breaks the antenna rule, so a spare
# buffer with a larger input takes it there
set repeater [bind sg13g2_buf_8 [centre $enable_gate]]

# Connections. Each spare input leaves its tie net, and each clock gate's
# enable pin leaves the old enable: those pins are cut.
set cuts {}
set branches {}
proc cut {iterm} {
    global cuts
    set box [$iterm getBBox]
    lappend cuts [list [[$iterm getNet] getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        cut $iterm
    }
    $iterm connect $net
}

proc new_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [output_iterm $driver] connect $net
    return $net
}

foreach inst [lmap item $bound { lindex $item 0 }] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
set all_ones [new_net eco_dropped_all_ones $all_ones_gate]
set any_zero [new_net eco_dropped_any_zero $inverter]
set saturating_enable [new_net eco_dropped_enable $enable_gate]
set repeated_drop [new_net eco_dropped_drop $repeater]
foreach detect $detects group {0 1 2 3} {
    set net [new_net eco_dropped_ones_$group $detect]
    foreach pin {A B C D} flop [lrange $counter [expr {4 * $group}] [expr {4 * $group + 3}]] {
        join_pin $detect $pin [[$flop findITerm Q] getNet]
    }
    join_pin $all_ones_gate [lindex {A B C D} $group] $net
}
join_pin $inverter A $all_ones
join_pin $repeater A $enable
join_pin $enable_gate A $repeated_drop
join_pin $enable_gate B $any_zero
foreach gate $gates {
    join_pin $gate GATE $saturating_enable
}

# Branches for the router. A start net gets a temporary net from its pin
# nearest the new load to that load; a new net is routed whole.
set new_nets [list $all_ones $any_zero $saturating_enable $repeated_drop]
foreach detect $detects {
    lappend new_nets [[output_iterm $detect] getNet]
}
set index 0
foreach item $bound {
    set inst [lindex $item 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {[lsearch -exact $new_nets $net] >= 0} continue
        lassign [centre $inst] x y
        set nearest ""
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set box [$other getBBox]
            set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $other]
            }
        }
        set start [lindex $nearest 1]
        lappend branches [list eco_branch_$index [$net getName] \
            [list [[$start getInst] getName] [[$start getMTerm] getName]] [list [$inst getName] [[$iterm getMTerm] getName]]]
        incr index
    }
}
foreach net $new_nets {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    lappend branches [list [$net getName] [$net getName] {*}$pins]
}

# Records for the next steps and the run record
set channel [open $layout_dir/eco_changes.txt w]
foreach item $cuts {
    puts $channel [list cut {*}$item]
}
foreach item $branches {
    puts $channel [list branch {*}$item]
}
close $channel
set channel [open $layout_dir/eco_spares.txt w]
puts $channel "# spare\tmaster\tdistance to its loads, um\tx, um\ty, um"
foreach item $bound {
    lassign $item inst master distance point
    lassign [centre $inst] x y
    puts $channel "[$inst getName]\t$master\t[um $distance]\t[um $x]\t[um $y]"
}
close $channel
set channel [open $layout_dir/spares_used.txt w]
foreach item $bound {
    puts $channel [[lindex $item 0] getName]
}
close $channel
puts "eco: [llength $bound] spares bound, [llength $cuts] pins cut, [llength $branches] nets to route"

write_def $layout_dir/patched.def
