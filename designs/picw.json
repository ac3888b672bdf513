{
  "top": "pic",
  "files": [
    "build/picb_eco1/source/rtl/pic_pkg.sv",
    "build/picb_eco1/source/rtl/pic_sync.sv",
    "build/picb_eco1/source/rtl/pic_reset_sync.sv",
    "build/picb_eco1/source/rtl/pic_clock_gate.sv",
    "build/picb_eco1/source/rtl/pic_carrier_nco.sv",
    "build/picb_eco1/source/rtl/pic_code_nco.sv",
    "build/picb_eco1/source/rtl/pic_sincos.sv",
    "variants/picc/pic_code_window.sv",
    "variants/picc/pic_replica_lane.sv",
    "variants/picc/pic_correlator_lane.sv",
    "variants/picc/pic_combiner.sv",
    "build/picb_eco1/source/rtl/pic_code_reader.sv",
    "build/picb_eco1/source/rtl/pic_sram_256x32.sv",
    "build/picb_eco1/source/rtl/pic_sram_512x32.sv",
    "build/picb_eco1/source/rtl/pic_sram_512x64.sv",
    "build/picb_eco1/source/rtl/pic_sample_in.sv",
    "variants/picc/pic_estimate_in.sv",
    "build/picb_eco1/source/rtl/pic_block_ctrl.sv",
    "variants/picc/pic_canceller.sv",
    "build/picb_eco1/source/rtl/pic_corr_sequencer.sv",
    "build/picb_eco1/source/rtl/pic_result_out.sv",
    "build/picb_eco1/source/rtl/pic_regs.sv",
    "build/picb_eco1/source/rtl/pic_reg_port.sv",
    "variants/picc/pic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.6957, "target_ns": 8.6957},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pic_tb",
    "files": ["build/picb_eco1/source/tb/pic_tb.sv"],
    "inc": [],
    "data": ["build/picb_eco1/source/tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": ["+test=workload", "+test=stalls", "+test=lanes", "+test=codes", "+test=saturation",
                 "+test=window", "+test=sets", "+test=reset_clk", "+test=reset_cfg", "+test=reset_both",
                 "+test=random +seed=1", "+test=dropped +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "build/picb_eco1/source/model/pic_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pic.sdc"]},
  "goal": {"figure": "bench_block_interval", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
