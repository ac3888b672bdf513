# Hand-off views of the final layout
#
# The kit's extraction rules are nominal only. Each corner's SPEF is the
# nominal extraction with its capacitance scaled (slow 1.12, fast 0.88), which
# is how sign-off forms the corners' RC, and each corner's Liberty view is
# written on that SPEF in a session of its own, so that no view mixes corners.
# PIC_VIEW_STEP is layout (LEF, netlist, SPEF), slow or fast (functional
# views), test_slow or test_fast (test views: test_mode high, scan_en free),
# or shift and test (those modes' constraints).

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir parasitics.tcl]
set views_dir $::env(PIC_VIEWS_DIR)
set step $::env(PIC_VIEW_STEP)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $pdk_ref/sg13g2_sram/lef/$master.lef
}

# Abstract, netlist and parasitics
if {$step eq "layout"} {
    read_def $::env(PIC_DEF)
    plain_names
    write_abstract_lef $views_dir/pic.lef
    write_def $views_dir/pic.def
    write_verilog $views_dir/pic.v

    set nominal [file join $views_dir work nominal.spef]
    file mkdir [file dirname $nominal]
    nominal_spef $nominal
    dict for {corner scale} $corner_cap_scale {
        scale_spef $nominal $views_dir/pic_$corner.spef $scale
    }
    file delete $nominal
    exit 0
}

# Timing views, one corner a session
switch -- $step {
    slow - fast { set corner $step; set PIC_MODE func }
    test_slow - test_fast { set corner [string range $step 5 end]; set PIC_MODE test }
    shift - test { set corner slow; set PIC_MODE $step }
    default { error "PIC_VIEW_STEP $step is none of layout, slow, fast, test_slow, test_fast, shift, test" }
}
read_liberty $pdk_ref/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
foreach master $macro_masters {
    read_liberty $pdk_ref/sg13g2_sram/lib/${master}_[dict get $corner_macros $corner].lib
}
read_verilog $views_dir/pic.v
link_design pic
read_spef $views_dir/pic_$corner.spef

# Constraints without the project's port drivers, which are the chip's: the
# timing model would count a driver into every arc of the view, the clock
# port's into each setup, hold and clock-to-output arc
set ::env(PIC_VIEW_CORNER) $corner
set clock_tree_built 1
read_sdc $::env(PIC_SDC)
read_spef $views_dir/pic_$corner.spef
check_annotation

# The mode's constraints as the timer holds them, with a header for the chip
proc write_constraints {file} {
    write_sdc -no_timestamp -digits 4 $file.body
    set body [open $file.body r]
    set out [open $file w]
    puts $out "# pic, mode $::PIC_MODE: constraints of the final layout, written from constraints/pic.sdc"
    puts $out "#"
    puts $out "# Port delays count from the clock arrival at the -reference_pin register,"
    puts $out "# which lies at the mean register clock arrival, as the port budgets do."
    puts $out "# Port drivers are the chip's and are not set here. clk and cfg_clk are"
    puts $out "# asynchronous: the register handshake between them is bounded by"
    puts $out "# set_max_delay -ignore_clock_latency, and hold between them is cut."
    fcopy $body $out
    close $body
    close $out
    file delete $file.body
}

# Clock-to-output tables moved by each output's early-late difference
proc shift_table {timing table delta} {
    set at [string first "$table\(" $timing]
    set start [string first {values("} $timing $at]
    set end [string first {")} $timing $start]
    if {$at < 0 || $start < 0 || $end < 0} {
        error "no $table values in a clock-to-output group"
    }
    set values [split [string range $timing [expr {$start + 8}] [expr {$end - 1}]] ,]
    set moved [join [lmap value $values { format %.5f [expr {[string trim $value] - $delta}] }] ,]
    string replace $timing [expr {$start + 8}] [expr {$end - 1}] $moved
}

proc early_model {text moves} {
    dict for {pin clocks} $moves {
        set start [string first "pin(\"$pin\")" $text]
        set end [string first "\n    \}" $text $start]
        if {$start < 0 || $end < 0} {
            error "early view: the model has no pin $pin"
        }
        set block [string range $text $start $end]
        dict for {clock delta} $clocks {
            set at [string first "related_pin : \"$clock\";\n        timing_type : rising_edge;" $block]
            set group_end [string first "\n      \}" $block $at]
            if {$at < 0 || $group_end < 0} {
                error "early view: $pin has paths from $clock and no clock-to-output arc on it"
            }
            set timing [string range $block $at $group_end]
            set timing [shift_table $timing cell_rise [lindex $delta 0]]
            set timing [shift_table $timing cell_fall [lindex $delta 1]]
            set block [string replace $block $at $group_end $timing]
        }
        set text [string replace $text $start $end $block]
    }
    return $text
}

proc path_arrival {clock port edge delay} {
    set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay]
    if {[llength $paths] == 0} {
        return ""
    }
    expr {[[lindex $paths 0] data_arrival_time] * 1e9}
}

if {$step in {shift test}} {
    write_constraints $views_dir/pic_$step.sdc
} else {
    set view [expr {$PIC_MODE eq "test" ? "pic_test_$corner" : "pic_$corner"}]
    write_timing_model -library_name $view $views_dir/$view.lib

    # The writer leaves the cell's area without its semicolon, which stricter
    # Liberty readers refuse
    set channel [open $views_dir/$view.lib r]
    set text [read $channel]
    close $channel
    regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1 ;} text
    set channel [open $views_dir/$view.lib w]
    puts -nonewline $channel $text
    close $channel
    if {$step eq "slow"} {
        write_constraints $views_dir/pic_func.sdc
    }

    # Early view for the chip's min analysis
    # The model has one clock-to-output table an output, from the late paths.
    # The kit's pin capacitance ranges make the early paths faster, by up to
    # 75 ps at the slow corner, so the same table would hide that much hold
    # at the chip. The early view moves each output's tables by its early-late
    # difference, timed here without derates at the mode's load.
    unset_timing_derate
    set moves {}
    foreach port [all_outputs] {
        foreach clock {clk cfg_clk} {
            set delta {}
            foreach edge {rise fall} {
                set late [path_arrival $clock $port $edge max]
                set early [path_arrival $clock $port $edge min]
                if {$late ne "" && $early ne ""} {
                    lappend delta [expr {$late - $early}]
                }
            }
            if {[llength $delta] == 2} {
                dict set moves [get_name $port] $clock $delta
            }
        }
    }
    set early_text [early_model $text $moves]
    regsub "library \\($view\\)" $early_text "library (${view}_min)" early_text
    set channel [open $views_dir/${view}_min.lib w]
    puts -nonewline $channel $early_text
    close $channel
    set largest [tcl::mathfunc::max {*}[concat {*}[dict values [dict map {pin clocks} $moves { concat {*}[dict values $clocks] }]]]]
    puts "views: [dict size $moves] outputs moved in ${view}_min.lib, by up to [format %.4f $largest] ns"
}
