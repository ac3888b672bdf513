# Scan: flop swap after the floorplan, chains stitched by location after the
# first global placement. Seven chains in the clk domain, one in cfg_clk.

# Instance paths of the synchronizers, read from the synthesized netlist
proc synchronizer_paths {netlist} {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    set children [dict create]
    set module ""
    set lines [split $text "\n"]
    foreach line $lines {
        if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
            dict set children $name {}
        }
    }
    foreach line $lines {
        if {[regexp {^module\s+([^\s(]+)} $line -> name]} {
            set module $name
        } elseif {[regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master name]} {
            if {$module ne "" && [dict exists $children $master]} {
                dict lappend children $module [list [string trimleft $name \\] $master]
            }
        }
    }
    set found {}
    set pending [list [list "" pic]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item path module
        foreach child [dict get $children $module] {
            lassign $child name master
            set child_path [expr {$path eq "" ? $name : "$path/$name"}]
            if {[regexp {^pic_(reset_)?sync\M} $master]} {
                lappend found $child_path
            } else {
                lappend pending [list $child_path $master]
            }
        }
    }
    return $found
}

proc swap_scan_flops {} {
    global scan_swap
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $scan_swap $old_master]} continue
        set name [$inst getName]
        set master [$db findMaster [dict get $scan_swap $old_master]]
        set scan_flop [odb::dbInst_create $block $master "${name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        odb::dbInst_destroy $inst
        $scan_flop rename $name
        [$scan_flop findITerm SCE] connect $scan_en
        incr swapped
    }

    # Inferred clock gates come with their test enable tied low
    set gates 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set test_enable [$inst findITerm SCE]
        if {[$test_enable getNet] eq $scan_en} continue
        set tie_net [$test_enable getNet]
        $test_enable disconnect
        $test_enable connect $scan_en
        remove_idle_ties $tie_net
        incr gates
    }
    puts "scan: $swapped flops swapped to scan flops, $gates clock gates joined to scan_en"
}

# A tie cell, buffer or inverter whose net is left without loads goes with its
# net, and so on back along the chain
proc remove_idle_ties {net} {
    if {$net eq "NULL"} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } elseif {[$iterm getSigType] ni {POWER GROUND}} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            odb::dbInst_destroy $driver
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            remove_idle_ties $input
        }
    }
}

# Scan units: a synchronizer's flops stay together in data order, so that a
# first stage only ever feeds its own second stage
proc scan_units {synchronizers} {
    set block [ord::get_db_block]
    set members [dict create]
    set units {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        set name [plain_name $inst]
        set owner ""
        foreach path $synchronizers {
            if {[string first "$path/" $name] == 0} {
                set owner $path
                break
            }
        }
        if {$owner eq ""} {
            lappend units [list $inst]
        } else {
            dict lappend members $owner $inst
        }
    }
    dict for {path flops} $members {
        set ordered {}
        set rest $flops
        while {[llength $rest]} {
            set next ""
            foreach flop $rest {
                set data_net [[$flop findITerm D] getNet]
                set fed_here 0
                foreach other $rest {
                    if {$other ne $flop && [[$other findITerm Q] getNet] eq $data_net} {
                        set fed_here 1
                    }
                }
                if {!$fed_here} {
                    set next $flop
                    break
                }
            }
            if {$next eq ""} {
                error "scan: the flops of synchronizer $path form a loop"
            }
            lappend ordered $next
            set rest [lsearch -all -inline -exact -not $rest $next]
        }
        lappend units $ordered
    }
    return $units
}

# Serpentine order over stripes from north to south
proc order_by_location {units stripe} {
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {-int($y / $stripe)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc q_net {flop index} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_$index"]
        $q connect $net
    }
    return $net
}

# A buffer of its own at each scan port, as at every port that switches
proc port_buffer {name from_net to_net} {
    global scan_port_buffer
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] $name]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm X] connect $to_net
    global_connect
}

# A flop whose reset pin is on a reset net, not on a tie cell
proc has_reset {flop} {
    set reset [$flop findITerm RESET_B]
    if {$reset eq "NULL"} {
        return 0
    }
    set net [$reset getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Each chain ends on a lone flop with a reset, the one nearest the chain's
# end, so that scan_out is known after reset in functional mode
proc end_on_reset_flop {units} {
    for {set i [expr {[llength $units] - 1}]} {$i >= 0} {incr i -1} {
        set unit [lindex $units $i]
        if {[llength $unit] == 1 && [has_reset [lindex $unit 0]]} {
            return [concat {*}[lreplace $units $i $i] $unit]
        }
    }
    error "scan: a chain has no lone flop with a reset to end on"
}

proc stitch_chain {flops index} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $in_net
    }
    set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
    port_buffer "scan_in_buffer_$index" $in_net $previous
    set count 0
    foreach flop $flops {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [q_net $flop "${index}_$count"]
        incr count
    }
    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_idle_ties $old_net
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $out_net
    port_buffer "scan_out_buffer_$index" $previous $out_net
}

proc stitch_scan_chains {synchronizers} {
    global clk_chains
    set units [scan_units $synchronizers]
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set stripe [expr {20 * $row_height}]

    set domain [dict create]
    foreach clock {clk cfg_clk} {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            dict set domain [string map {\\ {}} [get_full_name $cell]] $clock
        }
    }
    set by_clock [dict create clk {} cfg_clk {}]
    foreach unit $units {
        set name [plain_name [lindex $unit 0]]
        if {![dict exists $domain $name]} {
            error "scan: [plain_name [lindex $unit 0]] is clocked by neither clk nor cfg_clk"
        }
        dict lappend by_clock [dict get $domain $name] $unit
    }

    # Compute domain: one serpentine cut into chains of near equal length,
    # between scan units so that no chain ends inside a synchronizer
    set ordered [order_by_location [dict get $by_clock clk] $stripe]
    set total [llength [concat {*}$ordered]]
    set lengths {}
    set chain 0
    set members {}
    set count 0
    set done 0
    foreach unit $ordered {
        lappend members $unit
        incr count [llength $unit]
        set target [expr {($chain + 1) * $total / double($clk_chains)}]
        if {$done + $count >= $target && $chain < $clk_chains - 1} {
            stitch_chain [end_on_reset_flop $members] $chain
            lappend lengths $count
            incr done $count
            incr chain
            set members {}
            set count 0
        }
    }
    stitch_chain [end_on_reset_flop $members] $chain
    lappend lengths $count

    # Configuration domain: one chain
    set cfg_units [order_by_location [dict get $by_clock cfg_clk] $stripe]
    set cfg_flops [end_on_reset_flop $cfg_units]
    stitch_chain $cfg_flops $clk_chains
    lappend lengths [llength $cfg_flops]
    puts "scan: chain lengths $lengths"
}
