# Functional mode (also the flow mode, which leaves the test pins free)

# Clocks
# The compute clock's period is the configuration's: PIC_CLK_PERIOD, a Tcl or
# environment variable that the sign-off configuration's modes and the
# Makefile set from the design file. Its setup uncertainty is 3% of it.
if {![info exists PIC_CLK_PERIOD]} {
    if {![info exists ::env(PIC_CLK_PERIOD)]} {
        error "PIC_CLK_PERIOD, the compute clock's period in ns, is not set"
    }
    set PIC_CLK_PERIOD $::env(PIC_CLK_PERIOD)
}
set clk_period [format %.4f $PIC_CLK_PERIOD]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [format %.4f [expr {0.03 * $clk_period}]] [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode holds scan shift and the reset bypass off. The flow mode
# leaves both free so that layout repair also sees the scan paths.
if {$PIC_MODE eq "func"} {
    # Scan muxes on their data inputs, clock gates on their enables
    set_case_analysis 0 [get_ports scan_en]
    # Reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
}

# The handshake crossing is bounded by one compute clock period
set crossing_bound $clk_period
source [file join [file dirname [info script]] common.sdc]

# Loads
set_load 0.010 [get_ports {smp_ready est_ready acc_data* acc_valid}]
set_load 0.020 [get_ports {reg_ack reg_rdata* scan_out*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Sample link
set_input_delay {*}$compute -max 3.5 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$compute -min 0.0 [get_ports {smp_data* smp_valid}]
set_output_delay {*}$compute -max 3.9 [get_ports smp_ready]
set_output_delay {*}$compute -min 0.0 [get_ports smp_ready]

# Estimate link
set_input_delay {*}$compute -max 3.5 [get_ports {est_data* est_valid}]
set_input_delay {*}$compute -min 0.0 [get_ports {est_data* est_valid}]
set_output_delay {*}$compute -max 3.9 [get_ports est_ready]
set_output_delay {*}$compute -min 0.0 [get_ports est_ready]

# Result link
set_output_delay {*}$compute -max 3.9 [get_ports {acc_data* acc_valid}]
set_output_delay {*}$compute -min 0.0 [get_ports {acc_data* acc_valid}]
set_input_delay {*}$compute -max 3.5 [get_ports acc_ready]
set_input_delay {*}$compute -min 0.0 [get_ports acc_ready]

# Register port
set_input_delay {*}$config -max 9.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$config -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$config -max 9.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config -min 0.0 [get_ports {reg_ack reg_rdata*}]

# Resets and test pins
# Chains 0 to 6 are in the compute domain and chain 7 in the configuration domain.
set compute_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$compute -max 3.5 $compute_test_inputs
set_input_delay {*}$compute -min 0.0 $compute_test_inputs
set_input_delay {*}$config -max 3.5 [get_ports {cfg_rst_n scan_in[7]}]
set_input_delay {*}$config -min 0.0 [get_ports {cfg_rst_n scan_in[7]}]

set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$compute -max 3.9 $compute_scan_outputs
set_output_delay {*}$compute -min 0.0 $compute_scan_outputs
set_output_delay {*}$config -max 3.9 [get_ports {scan_out[7]}]
set_output_delay {*}$config -min 0.0 [get_ports {scan_out[7]}]
