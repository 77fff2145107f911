# rgs functional mode
set ::rgs_mode func

# Clocks
create_clock -name clk_core -period 7.407 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins are static in functional mode
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional mode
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

# Histogram stream
set hist_inputs [get_ports {hist_valid hist_last hist_data[*]}]
set_input_delay {*}$core_clock -max 3.0 $hist_inputs
set_input_delay {*}$core_clock -min 0.0 $hist_inputs
set_output_delay {*}$core_clock -max 3.0 [get_ports hist_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports hist_ready]

# Returns
set_input_delay {*}$core_clock -max 3.4 [get_ports ret_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ret_ready]
set ret_outputs [get_ports {ret_valid ret_last ret_data[*]}]
set_output_delay {*}$core_clock -max 3.4 $ret_outputs
set_output_delay {*}$core_clock -min 0.0 $ret_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so they are bounded like a crossing and carry no hold check.
set_max_delay -ignore_clock_latency 7.4 -from [get_ports {core_rst_n presetn}]
# The synchronizer absorbs the release edge, so no hold check applies
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Crossings between clk_core and pclk
# Every crossing goes through a handshake with synchronizers, so the data path
# is held to one core period to bound its skew against the synchronized control.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks clk_core] -to [get_clocks pclk]
# Same bound in the other direction
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks pclk] -to [get_clocks clk_core]
# The clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# Same for the other direction
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
