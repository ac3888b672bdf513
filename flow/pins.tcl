# Pin order, the one source for pin placement and the pin-order file

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West edge, south to north, abutting the tracking engine
set west_groups [list \
    samples [concat [bus smp_data 32] smp_valid smp_ready] \
    estimates [concat [bus est_data 64] est_valid est_ready] \
    results [concat [bus acc_data 54] acc_valid acc_ready]]

# North edge, west to east, over the logic column
set north_groups [list \
    register_port [concat reg_req reg_we [bus reg_addr 12] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]] \
    clocks [list clk rst_n cfg_clk cfg_rst_n] \
    test [concat scan_en [bus scan_in 8] [bus scan_out 8] test_mode]]
