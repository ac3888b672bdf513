# Clock tree figures of the routed block at the slow and fast corners: clock
# arrival at every register and memory clock pin of clk and cfg_clk, the
# earliest and latest registers, the memories' advance on the register mean
# and on their read registers after derates, the setup and hold margin of the
# memories' inputs, and the clock skew on the ten worst setup (slow) or hold (fast) paths.
#
# Arrivals are the mid-point of the early and late arrival, so the 5% derates
# cancel. The block is read as sign-off reads it (load_views in common.tcl).
# Environment: PIC_VIEWS (default build/handoff), PIC_SDC, PIC_CHECKS_DIR.
# Run from the project root: openroad -no_init -exit checks/clock_tree.tcl
# Each corner runs in a session of its own (PIC_CORNER), so that no figure
# mixes corners.

set check_name clock_tree
source [file join [file dirname [info script]] common.tcl]

proc statistics {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list $low $high $mean
}

proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Clock pin of the register or memory behind a path's start or end pin
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate lib_pin_name] in {CLK A_CLK}} {
            return $candidate
        }
    }
    return ""
}

# An input whose net a tie cell drives has no timing check
proc tied {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

# One corner in this session
proc measure {corner out} {
    set parasitics [load_views $corner]
    set report [open $out/clock_tree_$corner.txt w]
    puts $report "corner $corner, parasitics $parasitics"

    set missing {}
    set memories {}
    set means [dict create]
    foreach clock {clk cfg_clk} {
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend arrivals [list [get_full_name $pin] [arrival $pin]]
        }
        if {[llength $arrivals] == 0} {
            lappend missing $clock
            continue
        }
        set arrivals [lsort -real -index 1 $arrivals]
        lassign [statistics [lmap item $arrivals { lindex $item 1 }]] low high mean
        dict set means $clock $mean
        puts $report [format "%s registers: %d clock pins, arrival min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
            $clock [llength $arrivals] $low $high $mean [expr {$high - $low}]]
        foreach {side items} [list earliest [lrange $arrivals 0 2] latest [lreverse [lrange $arrivals end-2 end]]] {
            foreach item $items {
                puts $report [format "  %-8s %.3f ns  %s" $side [lindex $item 1] [lindex $item 0]]
            }
        }

        # Memories, hung on the tree ahead of the registers on purpose
        foreach inst [get_cells -hierarchical *] {
            if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin lib_pin_name] ne "A_CLK"} continue
                set clocks [lmap item [get_property $pin clocks] { get_full_name $item }]
                if {$clocks eq [list $clock]} {
                    set memory [arrival $pin]
                    set name [get_full_name $inst]
                    set register [lindex [get_pins -quiet [file dirname $name]/dout*/CLK] 0]
                    if {$register eq ""} {
                        close $report
                        verdict 0 "corner $corner: no read-data register beside $name"
                    }
                    set derated [expr {[get_property $register arrival_min_rise] - [get_property $pin arrival_max_rise]}]
                    puts $report [format "  memory   %.3f ns  %s, ahead of the register mean by %.3f ns, of its read register by %.3f ns derated" \
                        $memory $name [expr {$mean - $memory}] $derated]
                    lappend memories $inst
                }
            }
        }
    }
    if {[llength $missing]} {
        close $report
        verdict 0 "corner $corner: no register sinks on [join $missing {, }]"
    }

    # Setup and hold margin of every memory input, worst pin of each group;
    # every pin is in macro_inputs_CORNER.tsv
    puts $report "memory inputs: worst setup and hold slack by pin group (ns)"
    set table [open $out/macro_inputs_$corner.tsv w]
    puts $table "memory\tpin\tsetup_slack_ns\thold_slack_ns"
    foreach inst $memories {
        set groups [dict create]
        set tied_pins [dict create]
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ne "input"} continue
            set lib_pin [get_property $pin lib_pin_name]
            if {$lib_pin eq "A_CLK"} continue
            set setup [get_property $pin slack_max]
            set hold [get_property $pin slack_min]
            set timed [expr {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e20 && abs($hold) < 1e20}]
            if {!$timed && [tied $pin]} {
                regsub {\[\d+\]$} $lib_pin {} group
                dict incr tied_pins $group
                continue
            }
            if {!$timed} {
                close $table
                close $report
                verdict 0 "corner $corner: [get_full_name $pin] has no setup or hold check"
            }
            puts $table [format "%s\t%s\t%.4f\t%.4f" [get_full_name $inst] $lib_pin $setup $hold]
            regsub {\[\d+\]$} $lib_pin {} group
            if {![dict exists $groups $group]} {
                dict set groups $group [list $setup $lib_pin $hold $lib_pin 0]
            }
            lassign [dict get $groups $group] worst_setup setup_pin worst_hold hold_pin count
            if {$setup < $worst_setup} { set worst_setup $setup; set setup_pin $lib_pin }
            if {$hold < $worst_hold} { set worst_hold $hold; set hold_pin $lib_pin }
            dict set groups $group [list $worst_setup $setup_pin $worst_hold $hold_pin [incr count]]
        }
        dict for {group figures} $groups {
            lassign $figures worst_setup setup_pin worst_hold hold_pin count
            puts $report [format "  %-18s %-8s %3d pins  setup %7.3f (%s)  hold %7.3f (%s)" \
                [get_full_name $inst] $group $count $worst_setup $setup_pin $worst_hold $hold_pin]
        }
        dict for {group count} $tied_pins {
            puts $report [format "  %-18s %-8s %3d pins  tied to a constant, untimed" [get_full_name $inst] $group $count]
        }
    }
    close $table

    # Skew on the worst paths: capture less launch arrival, so a positive
    # figure helps setup and costs hold
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    puts $report "ten worst $check endpoints: slack, launch and capture clock arrival, skew (ns)"
    # Path ends lapse once arrivals are asked for, so they are read first
    set paths {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        set clock [$end target_clk]
        set clock [expr {$clock eq "NULL" ? "clk" : [get_full_name $clock]}]
        lappend paths [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint] $clock]
    }
    foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
        lassign $path slack start finish clock
        set launch_pin [clock_pin_of $start]
        set capture_pin [clock_pin_of $finish]
        set launch [expr {$launch_pin eq "" ? [dict get $means $clock] : [arrival $launch_pin]}]
        set capture [expr {$capture_pin eq "" ? [dict get $means $clock] : [arrival $capture_pin]}]
        puts $report [format "  %7.3f %7.3f %7.3f %7.3f  %s -> %s" $slack $launch $capture \
            [expr {$capture - $launch}] [get_full_name $start] [get_full_name $finish]]
    }
    puts $report "  (a port stands at the register mean of its clock)"
    close $report
}

proc run {} {
    set out [file join [env_or PIC_CHECKS_DIR build/checks] clock_tree]
    file mkdir $out
    if {[info exists ::env(PIC_CORNER)]} {
        measure $::env(PIC_CORNER) $out
        exit 0
    }

    # Both corners, one session each
    foreach corner {slow fast} {
        set ::env(PIC_CORNER) $corner
        set log $out/clock_tree_$corner.log
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log} message]} {
            set lines [split [string trim [exec cat $log]] "\n"]
            set last [lindex [lsearch -all -inline $lines "clock_tree: FAIL *"] end]
            if {$last eq ""} {
                verdict 0 "corner $corner did not finish, see $log"
            }
            verdict 0 [string range $last [string length "clock_tree: FAIL "] end]
        }
        set channel [open $out/clock_tree_$corner.txt r]
        puts -nonewline [read $channel]
        close $channel
    }
    verdict 1 "figures for clk and cfg_clk at the slow and fast corners in $out"
}

if {[catch run message]} {
    puts "clock_tree: FAIL the measurement did not run: [lindex [split $::errorInfo \n] 0]"
    exit 2
}
