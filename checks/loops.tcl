# Single-cycle feedback loops at the slow corner: every carrier NCO phase,
# code NCO phase and accumulate-and-dump register bit, each timed from its own
# clock pin back to its own data pin.
#
# Environment: PIC_VIEWS (hand-off views, default build/handoff; the netlist
# and the slow SPEF are read), PIC_SDC (default constraints/pic.sdc, read in
# mode func), PIC_LANES (replica lanes of the configuration, required),
# PIC_CHECKS_DIR (report folder).
# Run from the project root: openroad -no_init -exit checks/loops.tcl

set check_name loops
source [file join [file dirname [info script]] common.tcl]

# Pin of a cell by its library pin name, free of any name pattern
proc cell_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

# Problem with a path end, or "" for a single-cycle register check on clk
proc path_problem {ends period} {
    if {[llength $ends] == 0} {
        return "has no path from its output to its input"
    }
    set end [lindex $ends 0]
    if {[$end is_unconstrained]} {
        return "is not timed (false path)"
    }
    if {[$end is_path_delay] || ![$end is_check]} {
        return "is timed by a path delay, not a register check"
    }
    set target [$end target_clk]
    if {$target eq "NULL" || [get_full_name $target] ne "clk"} {
        return "is captured by another clock"
    }
    # Capture edge from the required time, less the capture clock's latency
    # and the setup time. It still holds the setup uncertainty and any
    # pessimism removal, both small against a period.
    set required [sta::time_sta_ui [$end data_required_time]]
    set edge [expr {$required - [sta::time_sta_ui [$end target_clk_delay]] + [sta::time_sta_ui [$end margin]]}]
    if {abs($edge - $period) > 0.25 * $period} {
        return [format "is captured %.3f ns after launch, not one period" $edge]
    }
    return ""
}

# Lane indices of a generate loop that own at least one register
proc lane_indices {registers loop unit} {
    set found {}
    foreach name [dict keys $registers] {
        if {[regexp "^${loop}\\\[(\\d+)\\\]\\.${unit}/" $name -> index] && $index ni $found} {
            lappend found $index
        }
    }
    lsort -integer $found
}

proc run {} {
    set lanes [env_or PIC_LANES ""]
    if {![string is integer -strict $lanes] || $lanes < 1} {
        verdict 0 "PIC_LANES is '$lanes', not the configuration's replica lane count"
    }
    set out [file join [env_or PIC_CHECKS_DIR build/checks] loops]
    file mkdir $out
    set parasitics [load_views slow]

    set clock [get_clocks clk]
    set period [get_property $clock period]

    # Loop registers by name: unit, loop, register pattern and width
    set expected {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend expected [list "gen_lane\[$lane\].u_lane" "carrier NCO phase" {u_carrier_nco/phase\[(\d+)\]} 32]
        lappend expected [list "gen_lane\[$lane\].u_lane" "code NCO phase" {u_code_nco/phase\[(\d+)\]} 32]
    }
    for {set lane 0} {$lane < 3} {incr lane} {
        set unit "gen_corr\[$lane\].u_corr"
        lappend expected [list $unit "carrier NCO phase" {u_carrier_nco/phase\[(\d+)\]} 32]
        lappend expected [list $unit "code NCO phase" {u_code_nco/phase\[(\d+)\]} 32]
        foreach tap {0 1 2} name {early prompt late} {
            lappend expected [list $unit "accumulator $name I" "sum_i\\\[$tap\\\]\\\[(\\d+)\\\]" 24]
            lappend expected [list $unit "accumulator $name Q" "sum_q\\\[$tap\\\]\\\[(\\d+)\\\]" 24]
        }
    }

    # Every register cell, by full name
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] $cell
    }

    # A netlist with more lanes than the configuration would leave the extra
    # lanes' loops unchecked, so the lanes found must be exactly those expected
    foreach {loop unit count} [list gen_lane u_lane $lanes gen_corr u_corr 3] {
        set found [lane_indices $registers $loop $unit]
        set wanted {}
        for {set index 0} {$index < $count} {incr index} {
            lappend wanted $index
        }
        if {$found ne $wanted} {
            verdict 0 "the netlist has $loop lanes {$found}, and the configuration has {$wanted}"
        }
    }

    set rows {}
    set failures 0
    set bit_count 0
    set detail [open $out/loops_bits.tsv w]
    puts $detail "unit\tloop\tbit\tregister\tslack_ns"
    foreach entry $expected {
        lassign $entry unit loop pattern width
        set bits [dict create]
        set prefix "$unit/"
        dict for {name cell} $registers {
            if {[string first $prefix $name] != 0} continue
            set local [string range $name [string length $prefix] end]
            if {[regexp "^${pattern}(\\\$\\S*)?\$" $local -> bit]} {
                if {[dict exists $bits $bit]} {
                    verdict 0 "$unit $loop bit $bit matches two registers"
                }
                dict set bits $bit [list $name $cell]
            }
        }

        set worst ""
        set worst_bit ""
        set problems {}
        set clock_pins {}
        set data_pins {}
        for {set bit 0} {$bit < $width} {incr bit} {
            if {![dict exists $bits $bit]} {
                lappend problems "bit $bit missing"
                continue
            }
            lassign [dict get $bits $bit] name cell
            set clock_pin [cell_pin $cell CLK]
            set data_pin [cell_pin $cell D]
            if {$clock_pin eq "" || $data_pin eq ""} {
                lappend problems "bit $bit has no CLK or D pin"
                continue
            }
            set ends [find_timing_paths -from $clock_pin -to $data_pin -path_delay max -unconstrained]
            set problem [path_problem $ends $period]
            if {$problem ne ""} {
                lappend problems "bit $bit $problem"
                continue
            }
            set end [lindex $ends 0]
            lappend clock_pins $clock_pin
            lappend data_pins $data_pin
            set slack [sta::time_sta_ui [$end slack]]
            puts $detail [format "%s\t%s\t%d\t%s\t%.4f" $unit $loop $bit $name $slack]
            incr bit_count
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_bit $bit
            }
        }
        # Worst path anywhere inside the register, such as a carry into the top bit
        set group ""
        set group_end ""
        if {[llength $problems] == 0} {
            set ends [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -unconstrained]
            set problem [path_problem $ends $period]
            if {$problem ne ""} {
                lappend problems "the register $problem"
            } else {
                set end [lindex $ends 0]
                set group [sta::time_sta_ui [$end slack]]
                set group_end [get_full_name [get_cells -of_objects [$end pin]]]
                set group_end [string range $group_end [string length $prefix] end]
            }
        }

        if {[llength $problems]} {
            incr failures
            set note [lindex $problems 0]
            if {[llength $problems] > 1} {
                append note " and [expr {[llength $problems] - 1}] more"
            }
            lappend rows [list $unit $loop "[dict size $bits] of $width" "-" "-" $note]
        } else {
            set note "own path worst at bit $worst_bit, register path ends at $group_end"
            if {$worst < 0 || $group < 0} {
                incr failures
                set note "negative slack"
            }
            lappend rows [list $unit $loop "$width bits" [format %.3f $worst] [format %.3f $group] $note]
        }
    }
    close $detail

    # Table
    set table [open $out/loops.txt w]
    set heading "Single-cycle loops at the slow corner (1.08 V, 125 C), clk [format %.4f $period] ns, parasitics $parasitics"
    foreach channel [list stdout $table] {
        puts $channel $heading
        puts $channel "Slack: worst bit from its own output to its own input, and worst path from any bit of the register to any bit (ns)"
        puts $channel [format "%-22s %-24s %-12s %9s %9s  %s" unit loop registers "own bit" register note]
        foreach row $rows {
            puts $channel [format "%-22s %-24s %-12s %9s %9s  %s" {*}$row]
        }
    }
    close $table

    set pass [expr {$failures == 0}]
    verdict $pass "[llength $rows] loops of $lanes replica and 3 correlator lanes, $bit_count register bits timed as single-cycle paths, $failures loops failing (table in $out/loops.txt)"
}

if {[catch run message]} {
    puts "loops: FAIL the report did not run: $message"
    exit 2
}
