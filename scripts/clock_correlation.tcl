# clk_core arrivals of one database at one corner, for the correlation of
# estimated and extracted clock timing (openroad -exit scripts/clock_correlation.tcl)
#
# Environment:
#   RGS_CORR_DB      database to read
#   RGS_CORR_CORNER  slow, typ or fast
#   RGS_CORR_MODE    placement, global_route or spef
#   RGS_CORR_SPEF    extraction of the database (spef mode); the slow and fast
#                    copies beside it carry the corner's capacitance scale
#   RGS_CORR_CLOCK_RC  optional "R C" per um (kohm, pF) for the clock wires of
#                    the estimates, in place of the flow's values
#   RGS_CORR_LAYERS  optional "layer R C ..." in place of the flow's layer values
#   RGS_CORR_SCALE  optional capacitance scale of the estimates in place of
#                    the corner's (1.0 reads them as scripts/check_clock.tcl does)
#   RGS_CORR_OUT     folder for the results: sinks.tsv (every sink's late
#                    arrival and slew), nets.tsv (every clock net's pin and
#                    wire capacitance), paths.txt (the clock paths of the
#                    latest and earliest sinks), summary.txt
#
# The sink set is the one of scripts/check_clock.tcl: every register clock
# pin on clk_core (clock gates excepted) and every SRAM clock pin.
source flow/config.tcl
set database $::env(RGS_CORR_DB)
set corner $::env(RGS_CORR_CORNER)
set mode $::env(RGS_CORR_MODE)
set out $::env(RGS_CORR_OUT)
file mkdir $out

switch $corner {
  slow { set libs $slow_libs; set scale 1.12 }
  fast { set libs $fast_libs; set scale 0.88 }
  typ {
    set scale 1.0
    set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
    foreach master $macro_masters {
      lappend libs [sram_view $master typ_1p20V_25C]
    }
  }
  default { error "clock_correlation: no corner $corner" }
}
if {[dict exists $corner_cap_scale $corner] && [dict get $corner_cap_scale $corner] != $scale} {
  error "clock_correlation: the flow's capacitance scale for $corner has changed"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
set block [ord::get_db_block]

# Estimates: the flow's layer and wire values with this corner's capacitance
# scale, the clock wires' optionally replaced
if {[info exists ::env(RGS_CORR_CLOCK_RC)]} {
  set estimate_clock_rc $::env(RGS_CORR_CLOCK_RC)
}
if {[info exists ::env(RGS_CORR_LAYERS)]} {
  set estimate_layers $::env(RGS_CORR_LAYERS)
}
if {[info exists ::env(RGS_CORR_SCALE)]} {
  set scale $::env(RGS_CORR_SCALE)
}

switch $mode {
  placement {
    source $platform/setRC.tcl
    set_estimate_rc "" $scale
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  global_route {
    source $platform/setRC.tcl
    set_estimate_rc "" $scale
    # As flow/grt.tcl routes
    set_routing_layers -signal $signal_layers -clock $signal_layers
    set_layer_adjustments
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
  }
  spef {
    set spef $::env(RGS_CORR_SPEF)
    if {$corner ne "typ"} {
      set spef [file rootname $spef]_$corner.spef
    }
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
  }
  default { error "clock_correlation: no mode $mode" }
}

# Sinks
set sinks {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
  dict set sinks [get_full_name $pin] $pin
}
foreach pin [get_pins */A_CLK] {
  dict set sinks [get_full_name $pin] $pin
}

set file [open $out/sinks.tsv w]
puts $file "sink\tlate_ns\tslew_ns"
set late {}
set missing 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    incr missing
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $file [format "%s\t%.4f\t%.4f" $name $arrival $slew]
  lappend late [list $arrival $name]
}
close $file
if {$missing} {
  error "clock_correlation: $missing sinks without a clock arrival"
}
set late [lsort -real -index 0 $late]

# Clock nets: every net driven by clk_core or by a cell whose input is on a
# clock net, found by walking the tree from the port
set file [open $out/nets.tsv w]
puts $file "net\tdriver\tloads\tpin_ff\twire_ff"
set pins_file [open $out/pins.tsv w]
puts $pins_file "pin\tnet\tlate_ns\tslew_ns"
set nets [list [[$block findBTerm clk_core] getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sta_net [get_nets [$net getName]]
  set pin_cap [sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max]
  set wire_cap [sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max]
  set driver clk_core
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      puts $pins_file [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] [$net getName] $arrival \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
    if {[$iterm isOutputSignal]} {
      set driver [[$inst getMaster] getName]
      continue
    }
    incr loads
    set master [$inst getMaster]
    if {[$master isBlock] || [string match $::scan_flop_pattern [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  puts $file [format "%s\t%s\t%d\t%.2f\t%.2f" [$net getName] $driver $loads [expr {$pin_cap * 1e15}] [expr {$wire_cap * 1e15}]]
}
close $file
close $pins_file

# Clock paths of the three latest sinks and the earliest one
set file [open $out/paths.txt w]
close $file
foreach item [concat [lrange $late end-2 end] [list [lindex $late 0]]] {
  set pin [dict get $sinks [lindex $item 1]]
  report_path -max $pin rise -format full_clock_expanded -digits 3 -fields {cap slew fanout} >> $out/paths.txt
}

set total 0.0
foreach item $late {
  set total [expr {$total + [lindex $item 0]}]
}
set file [open $out/summary.txt w]
puts $file [format "%s %s %s: %d sinks, late arrival %.3f to %.3f ns (skew %.3f ns), mean %.3f ns, latest %s, clock nets %d, parasitics %s" \
  [file tail $database] $corner $mode [llength $late] [lindex $late 0 0] [lindex $late end 0] \
  [expr {[lindex $late end 0] - [lindex $late 0 0]}] [expr {$total / [llength $late]}] [lindex $late end 1] \
  [dict size $seen] $parasitics]
close $file
puts [exec cat $out/summary.txt]
