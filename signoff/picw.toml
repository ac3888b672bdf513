include = ["signoff/picw.limits.toml", "signoff/picw_power.toml"]
name = "picw"
design = "designs/picw.json"

[files]
synth = "build/picw/synth/pic.v"
def = "build/picw/layout/final.def"
gds = "build/picw/layout/pic.gds"

# Standard cells from the kit's own Liberty release, which synthesis and layout
# read too; the flow platform's copy is an older release with fixed pin
# capacitances
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pic.sdc"]
vars = { PIC_MODE = "func", PIC_CLK_PERIOD = "8.6957" }

[[mode]]
name = "shift"
sdc = ["constraints/pic.sdc"]
vars = { PIC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after the first global placement"

# Register handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-flop pic_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_reset_sync.stages[1]", "u_reset_sync.stages[1]"]
reason = "each domain's synchronized reset level reaches the other domain's half of the handshake through a pic_sync and clears it synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_wdata", "u_reg_port.held_addr", "u_reg_port.held_we"]
reason = "held by the configuration side from before req_level rises until the acknowledge returns; the compute side takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "held by the compute side while ack_level is high; the configuration side takes it only after its synchronized acknowledge"
