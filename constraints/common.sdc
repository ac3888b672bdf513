# Common to every mode: derates, electrical limits, port drivers and the crossing

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical
set_max_fanout 8 [current_design]

# Timing views for integration leave the drivers to the chip, since a driver
# of the slow library would count in every arc of each corner's view.
if {![info exists ::env(PIC_VIEW_CORNER)]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk cfg_clk}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}

# Register handshake crossing
# u_reg_port and u_regs exchange request and acknowledge levels through
# two-flop synchronizers, and the held address, write data and read data are
# stable for at least two cycles of the receiving clock before the toggle that
# announces them is seen. Hold between the clocks is meaningless, so it is cut,
# and setup is bounded by one period of the faster clock of the mode
# (crossing_bound, set by the mode), ignoring latency, so that held words
# always settle before the synchronized toggle arrives.
# Configuration to compute: request level and held address and write data
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to [get_clocks clk]
# Compute to configuration: acknowledge level and held read data
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks cfg_clk]
# No hold between the asynchronous clocks, configuration to compute
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# No hold between the asynchronous clocks, compute to configuration
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
