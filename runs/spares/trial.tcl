# A trial take of every spare type at one site of picb's final database. The
# three clusters nearest the core's centre give one spare of each type, and
# their outputs drive the next spare's inputs in a ring closed through the
# scan flop, whose Q net (a start net) gains a branch. Every input of a used
# spare is cut from its tie net. The ECO stage's route.tcl, splice.py and
# final.tcl then route, join and check the result in the trial's folder.

source flow/setup.tcl
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The site nearest the core's centre, by its kind A cluster's tie-low cell
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_tielo$} [$inst getName] -> number] || [scan $number %d] % 3} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $number]
    }
}
set first [scan [lindex $best 1] %d]
set clusters [lmap offset {0 1 2} { format c%03d [expr {$first + $offset}] }]
puts "trial: clusters $clusters"

# One spare of each type, the flop first
set ring {}
set seen {}
foreach cluster $clusters {
    foreach inst [$block getInsts] {
        if {![string match spare_${cluster}_* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match *tie* $master] || $master in $seen} continue
        lappend seen $master
        if {[string match *sdf* $master]} {
            set ring [linsert $ring 0 $inst]
        } else {
            lappend ring $inst
        }
    }
}
puts "trial: [llength $ring] spare types: $seen"

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}

proc logic_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match *sdf* [[$inst getMaster] getName]] && $pin ne "D"} continue
        lappend found $iterm
    }
    return $found
}

# Cuts: every logic input of the ring leaves its tie net
set cuts {}
set branches {}
foreach inst $ring {
    $inst setDoNotTouch 0
    foreach iterm [logic_inputs $inst] {
        set net [$iterm getNet]
        $net setDoNotTouch 0
        set box [$iterm getBBox]
        lappend cuts [list [$net getName] [$inst getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $iterm disconnect
    }
}

# The ring: each output drives the next spare's inputs; the flop's Q, on its
# scan net, drives the first gate's
set count [llength $ring]
for {set index 0} {$index < $count} {incr index} {
    set driver [lindex $ring $index]
    set load [lindex $ring [expr {($index + 1) % $count}]]
    set output [output_iterm $driver]
    if {[$output getNet] ne "NULL"} {
        set net [$output getNet]
        set pins [list [list [$driver getName] [[$output getMTerm] getName]]]
        foreach iterm [logic_inputs $load] {
            $iterm connect $net
            lappend pins [list [$load getName] [[$iterm getMTerm] getName]]
        }
        lappend branches [list trial_branch [$net getName] {*}$pins]
        continue
    }
    set net [odb::dbNet_create $block trial_net_$index]
    $output connect $net
    set pins [list [list [$driver getName] [[$output getMTerm] getName]]]
    foreach iterm [logic_inputs $load] {
        $iterm connect $net
        lappend pins [list [$load getName] [[$iterm getMTerm] getName]]
    }
    lappend branches [list [$net getName] [$net getName] {*}$pins]
}

set channel [open $layout_dir/eco_changes.txt w]
foreach item $cuts {
    puts $channel [list cut {*}$item]
}
foreach item $branches {
    puts $channel [list branch {*}$item]
}
close $channel
set channel [open $layout_dir/spares_used.txt w]
foreach inst $ring {
    puts $channel [$inst getName]
}
close $channel
puts "trial: [llength $cuts] pins cut, [llength $branches] nets to route"
write_def $layout_dir/patched.def
