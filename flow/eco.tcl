# Timing ECO on the routed database: setup and hold repair on extracted parasitics
source flow/config.tcl
read_corners
# Rounds 1 to 3 repair setup and hold, each from the previous round's result
# with parasitics extracted from its input. Round 4 buffers the drivers still
# over a slew or capacitance limit and the registers that hang far from
# their driver on a tree net, and round 5 also the slow drivers on failing
# paths. Round 6 delays the clock of the capture registers that are still
# short and buffers the clock pins over the typical corner's slew, and
# round 7 buffers the drivers near the slew limit. Both revisions take all
# seven.
set round_name eco$::env(RGS_ECO_ROUND)
switch $::env(RGS_ECO_ROUND) {
  1 { set eco_input route }
  2 { set eco_input eco1 }
  3 { set eco_input eco2 }
  4 { set eco_input eco3 }
  5 { set eco_input eco4 }
  6 { set eco_input eco5 }
  7 { set eco_input eco6 }
  default { error "eco: no round $::env(RGS_ECO_ROUND)" }
}
read_db $build/$eco_input.odb
set ::clock_tree_built 1
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Parasitics
# flow/extract.tcl wrote them from the input in a session of its own, with
# the sign-off's capacitance scale at each corner.
read_corner_spefs $build/$eco_input.spef

proc slack_summary {file_name} {
  set file [open $file_name w]
  foreach scene {slow fast} {
    foreach {check side} {setup max hold min} {
      set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
      set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
      puts $file [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $scene $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
    }
  }
  close $file
  puts [exec cat $file_name]
}
slack_summary $reports/${round_name}_before.txt

# Connections of every signal net
# A net whose pins or cells changed or moved loses its wires, and the router
# connects it again.
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Antenna pins left by the route stage
# A buffer whose input is still over the ratio after the diode rounds gets
# the largest buffer's gate area (sg13g2_buf_8, four times sg13g2_buf_1's).
check_antennas -report_file $reports/${round_name}_antennas_before.txt
set file [open $reports/${round_name}_antennas_before.txt]
set pin_inst ""
set pin_master ""
set over {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)/\S+\s+\((\S+)\)} $line -> pin_inst pin_master]} continue
  if {[string match "*VIOLATED*" $line] && $pin_inst ne "" && $pin_inst ni $over} {
    lappend over $pin_inst $pin_master
  }
}
close $file
foreach {name master} $over {
  if {[string match sg13g2_buf_* $master] && $master ne "sg13g2_buf_8" && $master ne "sg13g2_buf_16"} {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    puts "eco: $name from $master to sg13g2_buf_8 for its antenna ratio"
  } else {
    puts "eco: $name ($master) is over the antenna ratio and is left"
  }
}

# Repair
# The tree stays where it is. scan_en is freed for hold repair so that shift
# paths are repaired too.
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clkload|delaybuf|clktrunk)} [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers

# Parasitics for the repair
# The resizer keeps a parasitics source of its own, which read_spef does not
# set: without one it repairs every net it changes on wire load models
# (EST-0027), which here means no wire at all. The placement estimate is
# made once the fillers are out and just before the repair, so that the
# resizer estimates the nets it changes from placement with the fitted layer
# values, and the extracted parasitics are then read again over it on every
# net.
estimate_parasitics -placement
read_corner_spefs $build/$eco_input.spef

# The margins reach the typical corner's tighter limits on the SRAM inputs
# (0.476 ns against 0.6 ns at the slow corner) and keep SRAM outputs inside
# their tables (0.064 pF).
if {$::env(RGS_ECO_ROUND) < 4} {
  repair_design -slew_margin 25 -cap_margin 20
  # The final revision leaves the pin-swap move out (RGS_ECO_PIN_SWAP 0):
  # in its round 3 of KF5 the move crashed OpenROAD 26Q2 with signal 11 in
  # GlobalRouter::addDirtyNet, called from SwapPinsMove::swapPins through
  # dbITerm::disconnect.
  set setup_options {}
  if {$::env(RGS_ECO_PIN_SWAP) == 0} {
    lappend setup_options -skip_pin_swap
  }
  repair_timing -setup -setup_margin 0.08 -repair_tns 100 -verbose {*}$setup_options
  unset_case_analysis [get_ports scan_en]
  unset_dont_use sg13g2_dlygate*
  repair_timing -hold -hold_margin 0.06 -verbose
  set_dont_use $dont_use_cells
  read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
} else {
  # Drivers left over the slew or capacitance limit
  # Three rounds of repair_design left a few nets that route round a staging
  # SRAM (3.18 ns at the slow corner on u_staging.sram_address[11], RSZ-0075
  # on its rebuffering). The driver of every net with a pin over its limit
  # at the slow corner gets an sg13g2_buf_8 beside it, which takes over all
  # of the net's loads.
  # Round 6 left u_staging.cell_724/Y at 2.51 ns against 2.507 ns (FF6),
  # on a net that that round's re-route lengthened. Round 7 takes every net
  # with a pin over 95% of the slow corner's limit (Liberty's
  # default_max_transition, 2.5074 ns), so that its own re-route keeps them
  # inside.
  if {$::env(RGS_ECO_ROUND) >= 7} {
    set_max_transition [expr {0.95 * 2.5074}] [current_design]
  }
  tee -variable violators -quiet {report_check_types -max_slew -max_capacitance -violators -scenes slow}
  set drivers {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set slash [string last / $pin_name]
    set cell_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
    set pin [get_pins -quiet $cell_name/[string range $pin_name [expr {$slash + 1}] end]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} continue
    set driver [clock_net_driver $db_net]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
    dict set drivers [$db_net getName] $driver
  }
  # Slow drivers on failing paths
  # Round 4 left the final revision at -0.491 ns on paths between the merges
  # and the peak engine, where single gates (sg13g2_o21ai_1) drive 0.15 pF
  # across the bank column with over 2 ns of slew, inside the 2.5 ns limit,
  # and the resizer can't rebuffer them on extracted parasitics (RSZ-0075).
  # The driver of each output pin on a path with negative slack at the slow
  # corner whose slew exceeds 1.0 ns gets the same sg13g2_buf_8.
  if {$::env(RGS_ECO_ROUND) == 5} {
    tee -variable failing -quiet {report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 -slack_max 0 -fields {fanout cap slew} -digits 3}
    set slow_drivers 0
    foreach line [split $failing "\n"] {
      if {![regexp {^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[v^]\s+(\S+)\s+\(} $line -> slew pin_name]} continue
      if {$slew <= 1.0} continue
      set slash [string last / $pin_name]
      set cell_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
      set pin [get_pins -quiet $cell_name/[string range $pin_name [expr {$slash + 1}] end]]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] eq "CLOCK"} continue
      if {[dict exists $drivers [$db_net getName]]} continue
      set driver [clock_net_driver $db_net]
      if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
      dict set drivers [$db_net getName] $driver
      puts "eco: $pin_name drives [$db_net getName] with $slew ns on a failing path"
      incr slow_drivers
    }
    puts "eco: $slow_drivers slow drivers on failing paths"
  }
  # Useful skew on the capture registers still short
  # Round 5 left the final revision at -0.220 ns on five of the peak
  # engine's field sums, whose data comes from the merges' buffer selects
  # across the bank channels (FF5). Each of those registers has over 2 ns of
  # setup slack on the paths it launches and over 0.9 ns of hold slack at
  # the fast corner. Each register whose setup slack at the slow corner is
  # under skew_margin gets a delay cell between its clock net and its clock
  # pin: the smallest of the ladder that covers the shortfall, or a smaller
  # one where the paths it launches, its hold at the fast corner or the
  # clock window leave less room. The ladder's delays are Liberty's for a
  # 5 fF load at 0.1 ns of input slew.
  # Release 1.0's cap at the latest sink let u_peak.field_sum[11] reach
  # 3.071 ns, because the latest sink was already over 3.0 ns. A delayed
  # clock pin now stays 0.05 ns under the window's insertion and under the
  # earliest sink plus the window's skew, over the clock check's sinks. The
  # 0.05 ns covers the cell's delay at its real load and the new wires.
  set skew_cells {}
  if {$::env(RGS_ECO_ROUND) == 6} {
    set skew_margin 0.10
    set ladder {
      sg13g2_buf_2 0.15 0.09
      sg13g2_dlygate4sd1_1 0.24 0.13
      sg13g2_dlygate4sd2_1 0.32 0.17
      sg13g2_dlygate4sd3_1 0.60 0.30
    }
    set arrivals {}
    foreach pin [concat [all_registers -clock_pins -clock clk_core] [get_pins */A_CLK]] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
      }
    }
    set arrivals [lsort -real $arrivals]
    set window_top [expr {min($::env(RGS_ECO_INSERTION_MAX), [lindex $arrivals 0] + $::env(RGS_ECO_SKEW_MAX)) - 0.05}]
    puts [format "eco: clk_core arrivals %.3f to %.3f ns, window top %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] $window_top]
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -slack_max $skew_margin] {
      set pin [$path_end pin]
      if {[get_full_name $pin] ne "[get_full_name [$pin instance]]/D"} continue
      lappend ends [get_full_name [$pin instance]] [expr {[$path_end slack] * 1e9}]
    }
    # Clock pins over the typical corner's slew
    # u_staging.sram_read[1] read 165 ps at the typical corner against
    # 150 ps (run SF2) and 206 ps at the slow one, on a leaf 280 um from its
    # driver; the next register clock pin reads 125 ps at the slow corner.
    # Each register clock pin over 0.18 ns at the slow corner gets the
    # ladder's first cell beside it.
    foreach pin [all_registers -clock_pins -clock clk_core] {
      set slew [get_property $pin slew_max]
      set cell [get_full_name [$pin instance]]
      if {$slew > 0.18 && [lsearch -exact $ends $cell] < 0} {
        puts [format "eco: %s has %.3f ns of clock slew at the slow corner" [get_full_name $pin] $slew]
        lappend ends $cell slew
      }
    }
    foreach {cell slack} $ends {
      set inst [get_cells $cell]
      set db_inst [sta::sta_to_db_inst $inst]
      if {![string match $scan_flop_pattern [[$db_inst getMaster] getName]]} continue
      set clock_pin [get_pins $cell/CLK]
      set arrival [get_property $clock_pin arrival_max_rise]
      set launched [find_timing_paths -from $inst -path_delay max -corner slow]
      set out [expr {[llength $launched] ? [[lindex $launched 0] slack] * 1e9 : 10.0}]
      set held [find_timing_paths -to $inst -path_delay min -corner fast]
      set hold [expr {[llength $held] ? [[lindex $held 0] slack] * 1e9 : 10.0}]
      set need [expr {$slack eq "slew" ? 0.0 : $skew_margin - $slack}]
      set chosen ""
      foreach {master slow_delay fast_delay} $ladder {
        if {$arrival + $slow_delay > $window_top || $slow_delay > $out - 0.3 || $fast_delay > $hold - 0.15} break
        set chosen $master
        set chosen_delay $slow_delay
        if {$slow_delay >= $need} break
      }
      if {$chosen eq ""} {
        puts [format "eco: %s is left: %.3f ns to the window top, %.3f ns launched, %.3f ns hold at fast" $cell [expr {$window_top - $arrival}] $out $hold]
        continue
      }
      dict set skew_cells [$db_inst getName] $chosen
      puts [format "eco: %s, slack %s, gets %s (%.2f ns; %.3f ns to the window top, %.3f ns launched, %.3f ns hold at fast)" \
        $cell $slack $chosen $chosen_delay [expr {$window_top - $arrival}] $out $hold]
    }
  }

  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  dict for {net_name driver} $drivers {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] || ![llength $loads]} continue

    # A buffer takes at most 8 loads, the Liberty fanout limit, so the loads
    # of a larger net are shared out in row order. In EF one buffer that took
    # all 10 loads of its net left a fanout miss that no later round repairs.
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $y $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {([llength $placed] + 7) / 8}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
      set load_net [odb::dbNet_create $block ${round_name}_slew_net_$index]
      set buffer [odb::dbInst_create $block $buffer_master ${round_name}_slew_buffer_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load_net
      foreach entry [lrange $placed $first [expr {$first + $size - 1}]] {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $load_net
      }
      $buffer setLocation {*}[[$driver getInst] getLocation]
      $buffer setPlacementStatus PLACED
      puts "eco: $net_name gets [$buffer getName] after [[$driver getInst] getName]"
      incr index
    }
  }
  puts "eco: $index buffers for slew and capacitance"

  # Far sinks on tree nets
  # The tree builder hangs some registers on nets that also drive the next
  # level's buffers, up to 420 um from their driver. The longest of those
  # wires gave u_staging.capture_data[57] 196 ps of clock slew at the
  # typical corner (run S3) against 150 ps. Each register clock pin more
  # than 300 um from the driver of such a net gets an sg13g2_buf_4 beside it.
  set far_index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} continue
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
        incr buffers
      } elseif {[string match $scan_flop_pattern $master_name]} {
        lappend sinks $iterm
      }
    }
    if {!$buffers} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= 300000} continue
      set sink_net [odb::dbNet_create $block clknet_${round_name}_far_$far_index]
      $sink_net setSigType CLOCK
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clkbuf_${round_name}_far_$far_index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $sink_net
      $iterm disconnect
      $iterm connect $sink_net
      $buffer setLocation {*}[[$iterm getInst] getLocation]
      $buffer setPlacementStatus PLACED
      puts [format "eco: %s, %.0f um from the driver of %s, gets %s" [[$iterm getInst] getName] [expr {$distance / 1000.0}] [$net getName] [$buffer getName]]
      incr far_index
    }
  }
  puts "eco: $far_index far clock sinks buffered"

  set skew_index 0
  dict for {cell master} $skew_cells {
    set inst [$block findInst $cell]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set sink_net [odb::dbNet_create $block clknet_${round_name}_skew_$skew_index]
    $sink_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_${round_name}_skew_$skew_index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sink_net
    $iterm disconnect
    $iterm connect $sink_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr skew_index
  }
  puts "eco: $skew_index clock pins delayed or buffered"
}

# Clock nets over the fanout limit or spread apart
split_clock_nets $block $round_name
# Only new and resized cells move: every other cell is held where it is
# while they are legalized.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $held] cells held in place, [expr {[llength [$block getInsts]] - [llength $held]}] free to move"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# The repair's own reading: extracted parasitics on the nets it left, the
# placement estimate on those it changed
slack_summary $reports/${round_name}_repaired.txt
global_connect

set changed 0
set after [net_shapes $block]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Guides for every net
# The router keeps the wires that are left and routes the rest along the new
# guides. A few gcells may stay one track over, as five did in the peak
# engine's column in the final revision's first round (runs/15), and the
# detailed route then clears them or reports them as violations. The antenna
# repair below routes those guides again, so it accepts them too.
set_layer_adjustments
file delete -force $reports/${round_name}_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/${round_name}_congestion.rpt

# Route
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
set route_args [list -output_drc $reports/${round_name}_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the new wires, as in the route stage
set round 0
while {[check_antennas -report_file $reports/${round_name}_antennas.txt] && $round < 5} {
  incr round
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/${round_name}_antennas.txt]

proc count_markers {path} {
  set count 0
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $file
  }
  return $count
}
set violations [count_markers $reports/${round_name}_drc.rpt]
set congested [count_markers $reports/${round_name}_congestion.rpt]
set file [open $reports/${round_name}_summary.txt w]
puts $file "nets routed again $changed"
puts $file "gcells over capacity in the global route $congested"
puts $file "router violations $violations"
puts $file "antenna rounds $round, nets still over the ratio $antenna_nets"
close $file
puts [exec cat $reports/${round_name}_summary.txt]

check_placement -verbose
check_supplies $round_name

write_db $build/$round_name.odb
