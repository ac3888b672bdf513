# Hand-off views of the final layout
#
# The kit's extraction rules are nominal only. Each corner's SPEF is the
# nominal extraction with its capacitance scaled (slow 1.12, fast 0.88), which
# is how sign-off forms the corners' RC, and each corner's Liberty view is
# written on that SPEF in a session of its own, so that no view mixes corners.
# PIC_VIEW_STEP is layout (LEF, netlist, SPEF), slow, fast, or shift (the scan
# shift constraints).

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
set corner [expr {$step eq "shift" ? "slow" : $step}]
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
set PIC_MODE [expr {$step eq "shift" ? "shift" : "func"}]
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

if {$step eq "shift"} {
    write_constraints $views_dir/pic_shift.sdc
} else {
    write_timing_model -library_name pic_$corner $views_dir/pic_$corner.lib

    # The writer leaves the cell's area without its semicolon, which stricter
    # Liberty readers refuse
    set channel [open $views_dir/pic_$corner.lib r]
    set text [read $channel]
    close $channel
    regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1 ;} text
    set channel [open $views_dir/pic_$corner.lib w]
    puts -nonewline $channel $text
    close $channel
    if {$corner eq "slow"} {
        write_constraints $views_dir/pic_func.sdc
    }
}
