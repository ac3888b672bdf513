# Clock trees: registers first, then the macros hung on the tree about half a
# nanosecond ahead of them; setup and hold repair behind the tree

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir checks.tcl]
set block [ord::get_db_block]

# Macro clock pins stay off the register tree while it is built
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
}

# A configuration may give the tree builder a looser slew aim than the
# library's default; it stays in this session and never reaches the SDC
if {[info exists cts_clock_slew]} {
    set_max_transition -clock_path $cts_clock_slew [all_clocks]
}
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mid-point of the early and late arrival of the rising clock at a pin
proc clock_arrival {pin corner {side mean}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clk arrival at [get_full_name $pin]"
    }
    switch $side {
        early { return $early }
        late { return $late }
        default { return [expr {($early + $late) / 2.0}] }
    }
}

# Each macro joins the tree at the point that clocks it about half a
# nanosecond before the mean of the registers, found by walking up the tree
# from the clock net of its read-data register
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach name {CLK A} {
                set input [$inst findITerm $name]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    return $input
                }
            }
        }
    }
    return ""
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# The lead is taken on the register mean, or where a configuration sets
# macro_clock_lead_derated, on the macro's earliest read register after the
# derates at the slow corner
set derated_lead [expr {[info exists macro_clock_lead_derated] && $macro_clock_lead_derated}]
proc macro_lead {inst wrapper register_mean} {
    if {!$::derated_lead} {
        return [expr {$register_mean - [clock_arrival [get_pins [plain_name $inst]/A_CLK] slow]}]
    }
    set macro [clock_arrival [get_pins [plain_name $inst]/A_CLK] slow late]
    set least ""
    foreach pin [get_pins $wrapper/dout*/CLK] {
        set lead [expr {[clock_arrival $pin slow early] - $macro}]
        if {$least eq "" || $lead < $least} {
            set least $lead
        }
    }
    return $least
}
# With a lean tree, a macro hung straight on a trunk net sits at its far end
# behind a small buffer. Where a configuration names macro_clock_buffer, each
# macro gets a buffer of its own, which joins the tree in its place.
if {[info exists macro_clock_buffer]} {
    set index 0
    foreach {inst old_net} $macro_clocks {
        incr index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$index]
        set box [[$inst findITerm A_CLK] getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$inst getBBox] yMin] - 4000}]
        $buffer setPlacementStatus PLACED
        set buffer_net [odb::dbNet_create $block clknet_macro_$index]
        $buffer_net setSigType CLOCK
        [$buffer findITerm X] connect $buffer_net
        [$inst findITerm A_CLK] connect $buffer_net
        set macro_buffer($inst) $buffer
    }
    estimate_parasitics -placement
}
set register_mean 0.0
set register_pins [all_registers -clock clk -edge_triggered -clock_pins]
foreach pin $register_pins {
    set register_mean [expr {$register_mean + [clock_arrival $pin slow]}]
}
set register_mean [expr {$register_mean / [llength $register_pins]}]
# Macros hung on later load the nets that earlier ones joined, so a
# configuration may repeat the walk (macro_walk_passes) for the macros whose
# lead has fallen short
if {![info exists macro_walk_passes]} {
    set macro_walk_passes 1
}
for {set pass 1} {$pass <= $macro_walk_passes} {incr pass} {
    foreach {inst old_net} $macro_clocks {
        set wrapper [file dirname [plain_name $inst]]
        set register ""
        foreach candidate [get_cells -quiet $wrapper/dout*] {
            set register $candidate
            break
        }
        if {$register eq ""} {
            error "cts: no read-data register in $wrapper"
        }
        set net [[[$block findInst [get_full_name $register]] findITerm CLK] getNet]
        set macro_clock [$inst findITerm A_CLK]
        if {[info exists macro_buffer($inst)]} {
            set macro_clock [$macro_buffer($inst) findITerm A]
        }
        set ahead ""
        if {$pass > 1} {
            set ahead [macro_lead $inst $wrapper $register_mean]
            if {$ahead >= $macro_clock_advance} continue
            set net [$macro_clock getNet]
        }
        while {1} {
            set input [driver_input $net]
            if {$input eq ""} break
            set net [$input getNet]
            # A net whose driver is at the fanout limit is passed for the next one up
            if {[sink_count $net] >= $clock_max_fanout} continue
            if {[$macro_clock getNet] ne "NULL"} {
                $macro_clock disconnect
            }
            $macro_clock connect $net
            # The macro's own buffer stands at the driver of the net it joins,
            # so that the long wire hangs on that buffer and not on the tree
            if {[info exists macro_buffer($inst)]} {
                set origin [[[driver_input $net] getInst] getLocation]
                $macro_buffer($inst) setLocation [lindex $origin 0] [lindex $origin 1]
            }
            estimate_parasitics -placement
            set ahead [macro_lead $inst $wrapper $register_mean]
            if {$ahead >= $macro_clock_advance} break
        }
        if {$derated_lead && ($ahead eq "" || $ahead < $macro_clock_advance)} {
            error "cts: [plain_name $inst] reaches a lead of $ahead ns on its read registers, short of $macro_clock_advance ns"
        }
    }
}
if {[info exists macro_clock_buffer]} {
    detailed_placement
    estimate_parasitics -placement
}
repair_clock_nets
estimate_parasitics -placement

# Constraints again, now against the built tree
set clock_tree_built 1
read_sdc $::env(PIC_SDC)
estimate_parasitics -placement

# Macro clock advance, plain and with the derates on the unshared paths
set advance_report [open $layout_dir/cts_macro_clock.txt w]
puts $advance_report "macro\tcorner\tregister mean ns\tmacro ns\tadvance ns\tderated advance ns"
foreach {inst old_net} $macro_clocks {
    set name [plain_name $inst]
    set register [lindex [get_cells [file dirname $name]/dout*] 0]
    foreach corner {slow fast} {
        set register_pin [get_pins -of_objects $register -filter "name == CLK"]
        set macro_pin [get_pins $name/A_CLK]
        set mean [mean_clock_arrival clk $corner]
        set macro [clock_arrival $macro_pin $corner]
        set derated [expr {[clock_arrival $register_pin $corner early] - [clock_arrival $macro_pin $corner late]}]
        puts $advance_report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $corner $mean $macro [expr {$mean - $macro}] $derated]
    }
}
close $advance_report

# Repair behind the tree
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement_legal
check_constrained

# Reports
estimate_parasitics -placement
report_clock_latency -digits 3 > $layout_dir/cts_latency.rpt
report_clock_skew -digits 3 >> $layout_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -format end -corner slow > $layout_dir/cts_setup.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 -corner slow >> $layout_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end -corner fast > $layout_dir/cts_hold.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 -corner fast >> $layout_dir/cts_hold.rpt
set figures [open $layout_dir/cts.txt w]
puts $figures "setup worst slack, ns\t[format %.3f [worst_slack -max]]"
puts $figures "hold worst slack, ns\t[format %.3f [worst_slack -min]]"
puts $figures "cells\t[llength [$block getInsts]]"
close $figures
set density_stage cts
source [file join $flow_dir band_density.tcl]

write_db $layout_dir/cts.odb
write_def $layout_dir/cts.def
