# RTL as the flow reads it, flattened in functional mode, for scripts/check_reset_assertion.py
yosys -import

set top [expr {[info exists ::env(RGS_RESET_TOP)] ? $::env(RGS_RESET_TOP) : "rgs"}]
set output $::env(RGS_RESET_JSON)

# Kit cells and SRAMs as black boxes
set lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty -lib $lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -lib $lib/${master}_slow_1p08V_125C.lib
}

set include_args {}
foreach dir [split [string trim $::env(RGS_RTL_INCLUDES)]] {
  lappend include_args -I $dir
}
read_slang --top $top --compat=vcs --ignore-assertions {*}$include_args {*}[split [string trim $::env(RGS_RTL_FILES)]]
hierarchy -check -top $top
yosys proc
flatten

# Functional mode: test_mode and scan_en become constant 0 and fold away
foreach port {test_mode scan_en} {
  delete -port $top/$port
  yosys cd $top
  connect -set $port 1'b0
  yosys cd ..
}
opt_expr -mux_undef
opt_clean
stat
write_json $output
