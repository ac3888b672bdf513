# PIC derivative picw: the specification's limits for the flat block on the
# landscape slot, with the low-power revision's power target on pic's workload

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Clocks, by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.6957                 # 115 MHz
uncertainty_ns = [0.05, 0.2609]    # 3% of the period for setup

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 1.5]

# Ports, by interface and mode

[[timing.port]]
name = ["clk", "cfg_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["smp_*", "est_*", "acc_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]                   # resets and test pins in functional mode
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Throughput

[[goal]]
figure = "bench_block_interval"    # FIGURE block_interval from the workload run
max = 4300

# Outline: north edge 1.5 x west edge at 54% starting utilization on the
# netlist that enters the floorplan, about 1,972.4 x 1,315.0 um

[[goal]]
figure = "die_area_um2"
max = 2600000

# Power, measured as for pic: the workload run on the final netlist in
# functional mode at the typical corner, over the whole run

[power]
mode = "func"
workload = "test=workload"

[[goal]]
figure = "power_mw"                # 36.9 mW in pic, 37.4 mW in picb with spares
max = 30.0
