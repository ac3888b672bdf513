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

# Drivers without parasitics; a SPEF of another netlist leaves many
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> none]
            || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read the parasitic annotation report"
    }
    list $none $partial
}

# The check stops when more than 0.1% of the nets lack parasitics, or any in part
proc require_annotation {spef} {
    lassign [unannotated_drivers] none partial
    set nets [llength [get_nets *]]
    if {$partial > 0 || $none > 0.001 * $nets} {
        verdict 0 "$spef leaves $none of $nets nets without parasitics and $partial in part"
    }
    return "$none of $nets nets unannotated"
}
