# picc: picb's outline, band split and spare clusters, with a clock tree
# built for power

source [file join [file dirname [info script]] picb.tcl]

# Clock tree for power: full 8-sink clusters over a wider diameter, small
# buffers where the load allows, a slew aim of 123 ps at slow in place of
# 92.5 ps, and a buffer of its own at each macro's clock pin
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_diameter 120
set cts_clock_slew 0.16
set macro_clock_buffer sg13g2_buf_8
set macro_walk_passes 3

# Placement
# Each SRAM read register stands beside its macro's pin, as in pic140, so that
# no read-data net runs far enough to pass the macro's 64 fF output limit
set read_registers_at_pins 1
