# rgs scan capture mode
set ::rgs_mode capture

# Clocks
# The tester drives both clocks at 25 MHz in the scan modes
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode bypasses the reset synchronizers and opens the clock gates to scan
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low while the flops capture
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports ret_*]
set_load 0.020 [get_ports apb_*]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set apb_clock [at_mean_arrival pclk]

# Core ports at tester timing
set core_inputs [get_ports {hist_valid hist_last hist_data[*] ret_ready}]
set core_outputs [get_ports {hist_ready ret_valid ret_last ret_data[*]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# APB at tester timing
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Resets
# The resets stay asynchronous in test mode, where they reach the flops
# directly, so they keep the crossing bound and no hold check.
set_max_delay -ignore_clock_latency 7.4 -from [get_ports {core_rst_n presetn}]
# The release is not timed against either clock
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Crossings between clk_core and pclk
# The clocks stay asynchronous on the tester, and the crossings keep the
# same bound as in functional mode.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks clk_core] -to [get_clocks pclk]
# Same bound in the other direction
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks pclk] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# Same for the other direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
