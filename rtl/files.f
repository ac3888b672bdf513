rtl/pic_pkg.sv
rtl/pic_sync.sv
rtl/pic_reset_sync.sv
rtl/pic_clock_gate.sv
rtl/pic_carrier_nco.sv
rtl/pic_code_nco.sv
rtl/pic_sincos.sv
rtl/pic_code_window.sv
rtl/pic_replica_lane.sv
rtl/pic_correlator_lane.sv
rtl/pic_combiner.sv
rtl/pic_code_reader.sv
rtl/pic_sram_256x32.sv
rtl/pic_sram_512x32.sv
rtl/pic_sram_512x64.sv
rtl/pic_sample_in.sv
rtl/pic_estimate_in.sv
rtl/pic_block_ctrl.sv
rtl/pic_canceller.sv
rtl/pic_corr_sequencer.sv
rtl/pic_result_out.sv
rtl/pic_regs.sv
rtl/pic_reg_port.sv
rtl/pic.sv
