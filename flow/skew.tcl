# clk_core skew trimmed on the global routes
# The tree stage trims on estimates from placement, which don't see the
# routes round the macros: at the head of the plan's first form the taps'
# arrivals spread over 0.28 ns on the global routes after being trimmed to
# one. The trims are read again here, and the leaves padded, on the global
# routes' estimates, which came within 55 ps of routed skew (runs/10).
# This runs in a session of its own, because repair after these edits in
# the same session stopped with EST-0104.
source flow/config.tcl
read_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_layer_adjustments

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Taps and gates
set balance_parasitics -global_routing
set balance_report skew_units
source flow/clock_balance.tcl

# Leaves
source flow/clock_leaves.tcl

# New and resized cells legalized
# Every other cell is locked, so that only the pads and the cells that
# changed size move.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
check_supplies skew

# Reports
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set arrivals {}
dict for {net leaf} [clock_leaves] {
  foreach pin [lindex $leaf 1] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set file [open $reports/skew_summary.txt w]
puts $file [format "clk_core sinks %d, slow arrival %.3f to %.3f ns, skew %.3f ns" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
foreach scene {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts $file [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $scene $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  }
}
close $file
puts [exec cat $reports/skew_summary.txt]

write_db $build/skew.odb
