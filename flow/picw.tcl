# picw: picc's netlist on the landscape slot of the timing receiver

# Floorplan
# North edge 1.5 times the west edge, at pic's starting utilization
set aspect [expr {1.0 / 1.5}]
set macro_plan [file join [file dirname [info script]] picw_floorplan.tcl]
set pin_plan [file join [file dirname [info script]] picw_io.tcl]
set pin_order_file [file join [file dirname [info script]] picw.pins]

# Open channels of row T from west to east, as shares of the width between
# the keep-outs' outer edges and the core edges, and held for the nets that
# cross by soft blockages
set channel_shares {west 0.30 centre 0.45 east 0.25}
set soft_channels 1

# Units of the north band, above row T: the link side of each link
set north_units {u_sample_in u_result_out}
# The estimate receiver's beat register and queue, counted to the north band
set north_estimate_registers {data_q* queue* valid_q* head* tail* count*}

# Band split for the density reports: row T's south edge
set band_split_macro u_raw0/u_mem

# Spare-cell clusters, picb's kinds on sites of their own
set spare_plan [file join [file dirname [info script]] picw_spare_clusters.txt]

# Clock tree for power, as picc
set cts_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_diameter 120
set cts_clock_slew 0.16
set macro_clock_buffer sg13g2_buf_8
set macro_walk_passes 3

# Placement
set read_registers_at_pins 1

# Rows of the north band above row T's keep-out, for the link registers and
# the wiring along the pins
set north_band_rows 12

# Floorplan check: the slot's outline, rows and edges
set target_aspect $aspect
set target_rows {u_code_rep/u_mem S MX north u_code_cor/u_mem S MX north u_raw0/u_mem T R0 south
                 u_raw1/u_mem T R0 south u_res0/u_mem T R0 south u_res1/u_mem T R0 south}
set target_edges {u_code_rep/u_mem {west south} u_code_cor/u_mem {east south}}
