# Clock tree figures of the routed block: clock arrival at every register and
# memory clock pin of clk and cfg_clk at the slow and fast corners, the
# memories' clock offset from the registers, and the core utilization from the DEF.
#
# Environment: PIC_DEF (default build/layout/final.def), PIC_SPEF_SLOW and
# PIC_SPEF_FAST (default the SPEF of that corner in build/layout, none, or
# extract to extract the DEF here),
# PIC_SDC (default constraints/pic.sdc, read in mode func), PIC_CHECKS_DIR.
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

proc spef_for {corner} {
    set spef [env_or PIC_SPEF_[string toupper $corner] ""]
    if {$spef ne ""} {
        return $spef
    }
    set found [glob -nocomplain build/layout/*${corner}*.spef]
    if {[llength $found] != 1} {
        verdict 0 "no single $corner-corner SPEF in build/layout (found [llength $found]); set PIC_SPEF_[string toupper $corner]"
    }
    return [lindex $found 0]
}

# One corner in this session
proc measure {corner out} {
    # Kit files as the layout reads them
    source flow/settings.tcl
    set cells [dict get $corner_cells $corner]
    set memories [dict get $corner_macros $corner]
    set def [env_or PIC_DEF build/layout/final.def]
    if {![file exists $def]} {
        verdict 0 "DEF $def not found"
    }
    set spef [spef_for $corner]
    if {$spef ni {none extract} && ![file exists $spef]} {
        verdict 0 "SPEF $spef not found"
    }

    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_masters {
        read_lef $pdk_ref/sg13g2_sram/lef/$macro.lef
    }
    read_liberty $pdk_ref/sg13g2_stdcell/lib/$cells.lib
    foreach macro $macro_masters {
        read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_$memories.lib
    }
    read_def $def

    set ::PIC_MODE func
    set ::clock_tree_built 1
    read_sdc [env_or PIC_SDC constraints/pic.sdc]
    set parasitics none
    if {$spef eq "extract"} {
        # The hand-off SPEF names nets as the netlist does, not as the DEF
        # does, so the DEF is extracted here with the platform's rules
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set parasitics "extracted from the DEF with rcx_patterns.rules"
    } elseif {$spef ne "none"} {
        read_spef $spef
        set parasitics "$spef ([require_annotation $spef])"
    }

    # Utilization: standard cells (no fill or decap) and macros over the core
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    if {$core_area <= 0} {
        verdict 0 "the DEF has no core area"
    }

    set report [open $out/clock_tree_$corner.txt w]
    puts $report "corner $corner, DEF $def, parasitics $parasitics"
    puts $report [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

    # Late (max) rise arrival at every clock pin, with the 5% derates of the SDC
    set missing {}
    foreach clock {clk cfg_clk} {
        set register_arrivals {}
        foreach pin [all_registers -rise_clock $clock -clock_pins] {
            lappend register_arrivals [get_property $pin arrival_max_rise]
        }
        set memory_arrivals [dict create]
        foreach inst [get_cells -hierarchical *] {
            if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} continue
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin lib_pin_name] ne "A_CLK"} continue
                set clocks [lmap item [get_property $pin clocks] { get_full_name $item }]
                if {$clocks eq [list $clock]} {
                    dict set memory_arrivals [get_full_name $inst] [get_property $pin arrival_max_rise]
                }
            }
        }
        if {[llength $register_arrivals] == 0} {
            lappend missing $clock
            continue
        }
        lassign [statistics $register_arrivals] low high mean
        puts $report [format "%s registers: %d clock pins, arrival min %.3f max %.3f mean %.3f ns, spread %.3f ns" \
            $clock [llength $register_arrivals] $low $high $mean [expr {$high - $low}]]
        if {[dict size $memory_arrivals]} {
            lassign [statistics [dict values $memory_arrivals]] memory_low memory_high memory_mean
            puts $report [format "%s memories: %d clock pins, arrival min %.3f max %.3f mean %.3f ns, ahead of the register mean by %.3f ns" \
                $clock [dict size $memory_arrivals] $memory_low $memory_high $memory_mean [expr {$mean - $memory_mean}]]
            dict for {name arrival} $memory_arrivals {
                puts $report [format "  %-14s arrival %.3f ns, ahead by %.3f ns" $name $arrival [expr {$mean - $arrival}]]
            }
        } else {
            puts $report "$clock memories: none"
        }
    }
    close $report
    if {[llength $missing]} {
        verdict 0 "corner $corner: no register sinks on [join $missing {, }]"
    }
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
