# pic constraints, entry for every mode
#
# PIC_MODE selects the mode: func (functional, the default), shift (scan shift),
# test (the chip's test views: test_mode high, scan_en free) or flow. flow is
# func with scan_en and test_mode left free, which synthesis and layout use so
# that repair also sees the scan paths.

if {![info exists PIC_MODE]} {
    if {[info exists ::env(PIC_MODE)]} {
        set PIC_MODE $::env(PIC_MODE)
    } else {
        set PIC_MODE func
    }
}
set constraints_dir [file dirname [info script]]

switch -- $PIC_MODE {
    func -
    flow {
        source [file join $constraints_dir func.sdc]
    }
    shift {
        source [file join $constraints_dir shift.sdc]
    }
    test {
        source [file join $constraints_dir test.sdc]
    }
    default {
        error "PIC_MODE must be func, shift, test or flow, not $PIC_MODE"
    }
}
