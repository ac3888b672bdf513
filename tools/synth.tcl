# Synthesis of pic, run from the project root by tools/tools.mk

set files_list $::env(PIC_FILES)
set lanes $::env(PIC_LANES)
set out $::env(PIC_SYNTH_DIR)
set_thread_count $::env(PIC_THREADS)
file mkdir $out

# Libraries: slow corner cells first, since the first gives the units
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Cells
# Scan flops come in at layout, delay cells only for hold repair, and the
# three-state, antenna, fill and bus-holder cells have no place in this logic.
# The library bars the clock gate with a test enable, which is the one we use.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dl*}
unset_dont_use sg13g2_slgcp_1

# Registers keep their names and polarity for the equivalence and scan steps
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n cfg_rst_n}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# Sources
proc read_file_list {list_file} {
    set base [file dirname $list_file]
    set channel [open $list_file r]
    set text [read $channel]
    close $channel
    set sources {}
    set includes {}
    foreach line [split $text "\n"] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[regexp {^\+incdir\+(.+)$} $word -> dirs]} {
                foreach dir [split [string trimright $dirs +] +] { lappend includes $dir }
            } elseif {[regexp {^-I(.+)$} $word -> dir]} {
                lappend includes $dir
            } elseif {[file exists $word]} {
                lappend sources $word
            } elseif {[file exists [file join $base $word]]} {
                lappend sources [file join $base $word]
            } else {
                error "file list $list_file names $word, which does not exist"
            }
        }
    }
    return [list $sources $includes]
}
lassign [read_file_list $files_list] sources includes
set include_options {}
foreach dir $includes {
    lappend include_options -include $dir
}

# Top-level units and synchronizers stay modules; the rest is flattened into them
set units {
    pic_sample_in pic_estimate_in pic_block_ctrl pic_replica_lane pic_code_reader
    pic_combiner pic_canceller pic_correlator_lane pic_corr_sequencer pic_result_out
    pic_regs pic_reg_port pic_sram_256x32 pic_sram_512x32 pic_sram_512x64
    pic_sync pic_reset_sync
}
set_flatten_separator /
set_keep_hierarchy -in_place $units

read_rtl -top pic -parameter REPLICA_LANES=$lanes {*}$include_options {*}$sources

# Constraints: the flow mode, with the test pins free
set PIC_MODE flow
read_sdc -read_dir /opt/signoff constraints/pic.sdc

synthesize -stages $out/stages
write_hints $out/hints

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_cell_usage > $out/cell_usage.txt
report_check_types > $out/check_types.txt
write_register_record $out/registers.tsv

# Cells and area by top-level unit
set count [dict create]
set area [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[get_property $cell is_macro]} {
        set unit macros
    } elseif {[regexp {^([^/]+)/} $name -> prefix]} {
        set unit $prefix
    } else {
        set unit top
    }
    dict incr count $unit
    if {![dict exists $area $unit]} {
        dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set report [open $out/units.tsv w]
puts $report "unit\tcells\tarea_um2"
foreach unit [lsort [dict keys $count]] {
    puts $report [format "%s\t%d\t%.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
close $report

write_netlist $out/pic.v
