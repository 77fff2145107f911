# rgs scan ports, read after scan insertion in every mode
# Chains 0 to 6 shift on clk_core and chain 7 on pclk. In functional mode the
# ports carry no data, and all of them get the histogram ports' 3.0 ns.

source /opt/signoff/sdc.tcl
if {$::rgs_mode eq "func"} {
  set core_budget 3.0
  set apb_budget 3.0
} else {
  set core_budget 10.0
  set apb_budget 10.0
}

# Chains on clk_core
set core_clock [at_mean_arrival clk_core]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $core_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out

# Chain on pclk
set apb_clock [at_mean_arrival pclk]
set_input_delay {*}$apb_clock -max $apb_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max $apb_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]
