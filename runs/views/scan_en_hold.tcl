# scan_en's hold to a chain 7 flop in test mode, flat in the views check's
# wrapper: sta -exit runs/views/scan_en_hold.tcl with PIC_TIMING_DIR set to
# the check's work folder (build/checks/views_layout)

set work $::env(PIC_TIMING_DIR)
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach view [glob $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty $view
}
read_verilog $work/pic_timing.v
read_verilog $work/pic_wrap.v
link_design pic_wrap
read_spef $work/pic_wrap_slow.spef
read_sdc $work/wrap_test_slow.sdc

# Chain 7's flops are u_reg_port's and the configuration reset synchronizer's
set sce [get_pins u_pic/u_cfg_reset_sync/stages[0]*/SCE]
report_checks -from [get_ports scan_en] -to $sce -path_delay min -format full_clock_expanded
report_checks -from [get_ports scan_en] -to [get_clocks cfg_clk] -path_delay min -format end
