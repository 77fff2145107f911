# SRAM output loads within the SRAM views' tables at one corner (openroad -exit scripts/check_macro_loads.tcl)
source flow/config.tcl
set database [expr {[info exists ::env(RGS_CHECK_DB)] ? $::env(RGS_CHECK_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(RGS_CHECK_SPEF)] ? $::env(RGS_CHECK_SPEF) : "$build/final.spef"}]
set corner [expr {[info exists ::env(RGS_CHECK_CORNER)] ? $::env(RGS_CHECK_CORNER) : "slow"}]
set load_max [expr {[info exists ::env(RGS_MACRO_LOAD_MAX)] ? $::env(RGS_MACRO_LOAD_MAX) : 0.064}]

# Views
# The kit's SRAM Liberty states the A_DOUT limit in the wrong unit, so the
# limit held here is the end of its load tables (0.064 pF).
switch $corner {
  slow { set cell_corner slow_1p08V_125C; set macro_corner slow_1p08V_125C }
  typ { set cell_corner typ_1p20V_25C; set macro_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C; set macro_corner fast_1p32V_m55C }
  default { error "check_macro_loads: no corner $corner" }
}
foreach file [list $database $spef] {
  if {![file exists $file]} {
    puts "FAIL  loads $corner          no file $file"
    exit 1
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
  read_liberty $platform/lib/${master}_$macro_corner.lib
}
read_db $database
read_spef $spef

# Loads
set loads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set net [get_nets -of_objects $pin]
    set load [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e12}]
    lappend loads [list $load [get_full_name $pin]]
  }
}
if {![llength $loads]} {
  puts "FAIL  loads $corner          no SRAM output pin found"
  exit 1
}
set loads [lsort -real -decreasing -index 0 $loads]
set over {}
foreach entry $loads {
  if {[lindex $entry 0] > $load_max} {
    lappend over $entry
  }
}
set worst [lindex $loads 0]
set detail [format "%d SRAM output pins, largest %.1f fF at %s, limit %.1f fF" [llength $loads] \
  [expr {[lindex $worst 0] * 1000}] [lindex $worst 1] [expr {$load_max * 1000}]]
if {[llength $over]} {
  puts [format "FAIL  loads %-12s %d over: %s" $corner [llength $over] $detail]
  foreach entry [lrange $over 0 9] {
    puts [format "      %7.1f fF  %s" [expr {[lindex $entry 0] * 1000}] [lindex $entry 1]]
  }
  exit 1
}
puts [format "PASS  loads %-12s %s" $corner $detail]
