# Layout settings, by stage

# Kit
# The technology and cell LEF are the platform's, which sign-off reads the
# layout with; their via rules differ in name from the kit's.
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corner_cells {
    slow sg13g2_stdcell_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_macros {
    slow slow_1p08V_125C
    fast fast_1p32V_m55C
}
set corner_cap_scale {
    slow 1.12
    fast 0.88
}
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}

# Routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set gap_blocked_layers {Metal1 Metal2 Metal3 Metal4}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set bottom_layer Metal1
set top_layer Metal5
set antenna_cell sg13g2_antennanp
set antenna_margin 20

# Floorplan
set start_utilization 0.54
set aspect 1.3
set core_inset 30.0
set pin_halo 20.0
set side_halo 5.0
set closed_gap 5.0
set metal1_moat 0.5
set open_channel 40.0
set macro_plan [file join [file dirname [info script]] macro_rows.tcl]
set pin_plan [file join [file dirname [info script]] io.tcl]

# Units by band: the rest is counted half to each
set band1_units {gen_lane* u_combiner u_canceller u_code_rep_rd u_sample_in}
set band2_units {gen_corr* u_corr_seq u_result_out u_code_cor_rd u_reg_port}

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 1.8
set macro_strap_pitch 40.0

# Pins
set west_pin_layer Metal3
set north_pin_layer Metal4
set pin_pitch 3.36

# Scan
set clk_chains 7
set scan_port_buffer sg13g2_buf_2
set scan_swap {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set place_density 0.62
set place_seed 1

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set macro_clock_advance 0.5
set clock_max_fanout 8

# Repair
set hold_margin 0.1
set setup_margin 0.0

# Finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# A configuration's own settings, after these
if {[info exists ::env(PIC_CONFIG_SETTINGS)]} {
    source $::env(PIC_CONFIG_SETTINGS)
}
