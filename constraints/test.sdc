# Test mode for the chip's views: both clocks at 20 MHz, test_mode high, scan_en free

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Port resets straight to the registers. scan_en stays free, so that the
# views time shift and capture alike.
set_case_analysis 1 [get_ports test_mode]

set crossing_bound 50.0
source [file join [file dirname [info script]] common.sdc]

# Loads
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Compute domain ports and chains 0 to 6
set compute_inputs [get_ports {smp_data* smp_valid est_data* est_valid acc_ready test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_outputs [get_ports {smp_ready est_ready acc_data* acc_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -max 10.0 $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set_output_delay {*}$compute -max 10.0 $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs

# Configuration domain ports and chain 7
set config_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[7]}]
set config_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$config -max 10.0 $config_inputs
set_input_delay {*}$config -min 0.0 $config_inputs
set_output_delay {*}$config -max 10.0 $config_outputs
set_output_delay {*}$config -min 0.0 $config_outputs

# Scan enable and resets on both clocks
# scan_en reaches every chain and rst_n and cfg_rst_n the synchronizers of
# both domains, so each is budgeted against both clocks. Hold between the
# clocks stays cut, so the hold checks are the ones on each port's own clock.
set both_clock_inputs [get_ports {scan_en rst_n cfg_rst_n}]
set_input_delay {*}$compute -max 10.0 $both_clock_inputs
set_input_delay {*}$compute -min 0.0 $both_clock_inputs
set_input_delay {*}$config -max 10.0 -add_delay $both_clock_inputs
set_input_delay {*}$config -min 0.0 -add_delay $both_clock_inputs
