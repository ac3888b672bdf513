# picc: picb's outline, band split and spare clusters

source [file join [file dirname [info script]] picb.tcl]
