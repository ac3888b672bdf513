# Procedures shared by the timing checks; the sourcing script sets check_name

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc verdict {pass text} {
    puts "$::check_name: [expr {$pass ? {PASS} : {FAIL}}] $text"
    exit [expr {$pass ? 0 : 1}]
}

# Drivers without parasitics; a SPEF of another netlist leaves many. An
# output on no net, such as a spare gate's, has no wire to annotate.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the parasitic annotation report"
    }
    set none 0
    set free 0
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section none
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
        } elseif {$section eq "none" && [string trim $line] ne ""} {
            set pin [get_pins -quiet [string trim $line]]
            if {![llength $pin]} {
                error "cannot find the unannotated driver [string trim $line]"
            }
            set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects $pin] NULL]
            if {[llength $nets]} {
                incr none
            } else {
                incr free
            }
        }
    }
    if {$none + $free != $listed} {
        error "the parasitic annotation report lists [expr {$none + $free}] of $listed unannotated drivers"
    }
    list $none $partial $free
}

# The check stops when more than 0.1% of the nets lack parasitics, or any in part
proc require_annotation {spef} {
    lassign [unannotated_drivers] none partial free
    set nets [llength [get_nets *]]
    if {$partial > 0 || $none > 0.001 * $nets} {
        verdict 0 "$spef leaves $none of $nets nets without parasitics and $partial in part"
    }
    return "$none of $nets nets unannotated[expr {$free ? ", $free outputs on no net" : ""}]"
}

# The hand-off netlist with a corner's SPEF, read as sign-off times the block:
# the kit's libraries, the functional constraints with the project's port
# drivers, propagated clocks and on-chip variation with pessimism removal.
# The SPEF is read again after the constraints, since their loads would
# otherwise miss the reduced wire models.
proc load_views {corner} {
    set views [env_or PIC_VIEWS build/handoff]
    set netlist $views/pic.v
    set spef $views/pic_$corner.spef
    foreach file [list $netlist $spef] {
        if {![file exists $file]} {
            verdict 0 "$file not found (make handoff)"
        }
    }
    uplevel #0 source flow/settings.tcl
    global tech_lef cell_lef macro_masters pdk_ref corner_cells corner_macros
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_masters {
        read_lef $pdk_ref/sg13g2_sram/lef/$macro.lef
    }
    read_liberty $pdk_ref/sg13g2_stdcell/lib/[dict get $corner_cells $corner].lib
    foreach macro $macro_masters {
        read_liberty $pdk_ref/sg13g2_sram/lib/${macro}_[dict get $corner_macros $corner].lib
    }
    read_verilog $netlist
    link_design pic
    read_spef $spef

    set ::PIC_MODE func
    set ::clock_tree_built 1
    read_sdc [env_or PIC_SDC constraints/pic.sdc]
    read_spef $spef
    if {[sta::operating_condition_analysis_type] ne "on_chip_variation" || ![sta::crpr_enabled]} {
        verdict 0 "the timer is not in on-chip variation with pessimism removal"
    }
    return "$spef ([require_annotation $spef])"
}
