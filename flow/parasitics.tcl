# Parasitics of the final layout as sign-off forms them, for views and checks

# The DEF escapes the hierarchy separator inside some flat names (a\/b). The
# timer matches SPEF names without that escape, so the names are made plain
# before extraction, or those nets would stay unannotated.
proc plain_names {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[string first "\\/" $name] >= 0} {
            $net rename [string map [list "\\/" "/"] $name]
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first "\\/" $name] >= 0} {
            $inst rename [string map [list "\\/" "/"] $name]
        }
    }
}

# Nominal extraction with the kit's pattern rules
proc nominal_spef {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}

# A corner's SPEF: every capacitance of the nominal one scaled, resistance
# left nominal
proc scale_spef {nominal spef scale} {
    set in [open $nominal r]
    set out [open $spef w]
    set section ""
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "*"} {
            set keyword [lindex [split $line] 0]
            if {$keyword eq "*D_NET"} {
                set fields [split $line]
                set line [join [lreplace $fields 2 2 [format %g [expr {[lindex $fields 2] * $scale}]]]]
            }
            set section $keyword
        } elseif {$section eq "*CAP" && $line ne ""} {
            set fields [split $line]
            set line [join [lreplace $fields end end [format %g [expr {[lindex $fields end] * $scale}]]]]
        }
        puts $out $line
    }
    close $in
    close $out
}

# Every driver annotated, else the views or figures would be wrong
proc check_annotation {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> none]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the parasitic annotation report"
    }
    # A driver whose output is left open has nothing to annotate
    set open 0
    if {$none > 0} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {[string match " *" $line] && ![string match "  *" $line]} {
                set pin [get_pins -quiet [string trim $line]]
                if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
                    incr open
                }
            }
        }
    }
    if {$none > $open || $partial > 0} {
        error "parasitics: [expr {$none - $open}] drivers unannotated and $partial in part"
    }
    return [list $none $open]
}
