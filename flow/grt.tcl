# Global route, congestion and timing on the routed estimate
source flow/config.tcl
read_corners
read_db $build/skew.odb
set ::clock_tree_built 1
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set_layer_adjustments

# First route and repair
# Setup and hold are repaired on the global routes' parasitics, and the
# moved and added cells are legalized. The tree stays in place. Setup is
# repaired with 0.25 ns to spare, because legalizing and routing again cost
# 0.3 ns on the base: repair with 0.05 ns reached +0.006 ns and the second
# route read -0.306 ns.
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
tee -file $reports/grt_repair.txt {report_worst_slack -max -digits 3}
tee -file $reports/grt_repair.txt -append {report_tns -digits 3}
tee -file $reports/grt_repair.txt -append {report_worst_slack -min -digits 3}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clktrunk)} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -verbose

# Hold repair with scan_en free, so that shift paths are repaired too
unset_case_analysis [get_ports scan_en]
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.08 -verbose
set_dont_use $dont_use_cells
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
detailed_placement
optimize_mirroring
global_connect
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route
# Routed again from scratch on the repaired placement. Congestion is allowed
# so that the report and the map come out, and the stage fails below on any
# overflow.
tee -file $reports/grt_route.txt [list global_route -congestion_iterations 50 \
  -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose]

# Second repair on the new routes
# Legalizing and routing again cost the final revision 0.3 ns on a few long
# nets, where a repair buffer (sg13g2_buf_1) came to drive 0.15 pF. They are
# repaired once more, and only the nets that change are routed again.
estimate_parasitics -global_routing
tee -file $reports/grt_repair.txt -append {report_worst_slack -max -digits 3}
tee -file $reports/grt_repair.txt -append {report_worst_slack -min -digits 3}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clktrunk)} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05 -verbose
set_dont_use $dont_use_cells
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_incremental.rpt
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Overflow and use per layer
set overflow -1
set file [open $reports/grt_route.txt]
set text [read $file]
close $file
set summary {}
set inside 0
foreach line [split $text "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set inside 1
  }
  if {$inside} {
    lappend summary $line
    if {[regexp {^Total\s+\d+\s+\d+\s+[-\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
      set inside 0
    }
  }
}
if {$overflow < 0} {
  error "grt: no congestion report in the router's output"
}

# Timing on the global routes
estimate_parasitics -global_routing
set file [open $reports/grt_summary.txt w]
puts $file [join $summary "\n"]
puts $file ""
puts $file "overflow $overflow"
foreach scene {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts $file [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $scene $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
  }
}
lassign [cell_and_row_area $block] cell_area row_area
puts $file [format "standard cell area %.0f um2, row area %.0f um2, utilization %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $file
puts [exec cat $reports/grt_summary.txt]

report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/grt_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/grt_hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/grt_hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt

if {$overflow > 0} {
  write_db $build/grt_overflow.odb
  error "grt: $overflow overflow, see $reports/grt_congestion.rpt and $build/grt_overflow.odb"
}

# Antennas on the global routes
# Diodes go in now, where the router can still take them into account. The
# routed wires are checked again after detailed routing.
tee -file $reports/grt_antennas.txt {repair_antennas -iterations 5 -ratio_margin 10}
check_placement -verbose
global_connect
check_supplies grt

write_db $build/grt.odb
