# Hand-off views of the final layout, one corner a session: Liberty and SPEF
# for the corner, and from the slow session the LEF, netlist and constraints

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(PIC_VIEW_CORNER)
set views_dir $::env(PIC_VIEWS_DIR)
set_extraction_rules_file $platform_dir/rcx_patterns.rules

extract_parasitics
write_spef $views_dir/pic_$corner.spef
read_spef $views_dir/pic_$corner.spef
write_timing_model -corner $corner -library_name pic_$corner $views_dir/pic_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef $views_dir/pic.lef
    write_verilog $views_dir/pic.v
    write_sdc -map_hpins $views_dir/pic.sdc
}
