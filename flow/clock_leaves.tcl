# clk_core leaves trimmed on the global routes (sourced by flow/skew.tcl)
#
# Once the taps and gates are trimmed, the sinks of one leaf net arrive
# within 30 ps of each other, but the leaves of a region still spread over
# 0.2 to 0.35 ns, because the tree builder balances on its own estimates.
# Every leaf whose mean arrival at the slow corner is early by more than
# 0.6 of a pad gets a chain of buffers ahead of its driver, and a late one
# loses pads or, if driven by sg13g2_buf_4, gets sg13g2_buf_8 in its place.
# A pad costs 0.13 to 0.19 ns, so a finer rule only moved leaves from one
# side of the target to the other. The target is set once, on the first
# pass, at the latest hundredth of the leaves. Three passes, each legalized
# and on a new global route.

set leaf_tolerance 0.04
set leaf_pad_limit 6
set leaf_pad_index 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leafpad_(\d+)$} [$inst getName] -> index]} {
    set leaf_pad_index [expr {max($leaf_pad_index, $index + 1)}]
  }
}

# Nets of the clk_core tree below the pin, each with the sink pins it drives
# (registers and SRAMs) and whether it also drives buffers or gates
proc tree_nets {} {
  set result {}
  set nets [list [[$::block findBTerm clk_core] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
        set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        set inner 1
      } elseif {[string match $::scan_flop_pattern $master] || [[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    lappend result [list $net $sinks $inner]
  }
  return $result
}

# Leaf nets: nets that drive sinks only, from a buffer or gate
proc clock_leaves {} {
  set leaves {}
  foreach entry [tree_nets] {
    lassign $entry net sinks inner
    if {![llength $sinks] || $inner} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} continue
    set pins [lmap iterm $sinks {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    dict set leaves [$net getName] [list $driver $pins]
  }
  return $leaves
}

# Sinks beside buffers
# A tree net can drive sinks as well as the buffers below it. Its sinks then
# arrive a stage early (1.92 ns against 2.12 ns on the base) with no driver
# of their own to pad. They get an sg13g2_buf_4 of their own, at most 8
# within 150 um, and so become a leaf.
proc separate_sinks {} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set index 0
  set mixed 0
  foreach entry [tree_nets] {
    lassign $entry net sinks inner
    if {!$inner || ![llength $sinks]} continue
    incr mixed
    foreach group [clock_sink_groups $sinks] {
      set buffer [odb::dbInst_create $::block $master clkbuf_leafsplit_$index]
      set group_net [odb::dbNet_create $::block clknet_leafsplit_$index]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation {*}[pin_centre $group]
      $buffer setPlacementStatus PLACED
      incr index
    }
  }
  return [list $mixed $index]
}

proc leaf_input {driver} {
  if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$driver findITerm CLK]
  }
  return [$driver findITerm A]
}

proc mean_arrival {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# Pads already ahead of a driver, nearest first
proc leaf_pads {driver} {
  set pads {}
  set pin [leaf_input $driver]
  while {1} {
    set net [$pin getNet]
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![string match clkbuf_leafpad_* [$source getName]]} break
    lappend pads $source
    set pin [$source findITerm A]
  }
  return $pads
}

proc add_leaf_pad {driver offset} {
  set pin [leaf_input $driver]
  set input [$pin getNet]
  set name clkbuf_leafpad_$::leaf_pad_index
  incr ::leaf_pad_index
  set pad [odb::dbInst_create $::block [[ord::get_db] findMaster [lindex [leaf_pad_kind $driver] 0]] $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  $pin disconnect
  [$pad findITerm A] connect $input
  [$pad findITerm X] connect $net
  $pin connect $net
  lassign [$driver getLocation] x y
  $pad setLocation [expr {$x - 3000 * ($offset + 1)}] $y
  $pad setPlacementStatus PLACED
}

proc remove_leaf_pad {driver} {
  set pads [leaf_pads $driver]
  if {![llength $pads]} {
    return 0
  }
  set pad [lindex $pads 0]
  set pin [leaf_input $driver]
  set output [$pin getNet]
  set input [[$pad findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  return 1
}

# Pads by the driver they feed, with their delay there at the slow corner.
# sg13g2_buf_1 ahead of sg13g2_buf_16 (16 fF) gave 0.22 ns and slowed the
# driver by 0.1 ns more with its slew, so larger drivers get larger pads.
# Once a leaf has pads, their own delay is used.
set leaf_pads_by_driver {
  sg13g2_buf_16 {sg13g2_buf_4 0.19}
  sg13g2_buf_8 {sg13g2_buf_2 0.17}
  sg13g2_buf_4 {sg13g2_buf_1 0.14}
  sg13g2_slgcp_1 {sg13g2_buf_1 0.13}
}
proc leaf_pad_kind {driver} {
  set master [[$driver getMaster] getName]
  if {[dict exists $::leaf_pads_by_driver $master]} {
    return [dict get $::leaf_pads_by_driver $master]
  }
  return {sg13g2_buf_1 0.15}
}
proc pad_delay {driver} {
  set pads [leaf_pads $driver]
  if {[llength $pads]} {
    set last [get_property [get_pins [$driver getName]/[[[leaf_input $driver] getMTerm] getName]] arrival_max_rise]
    set first [get_property [get_pins [[lindex $pads end] getName]/A] arrival_max_rise]
    return [expr {max(0.08, ($last - $first) / [llength $pads])}]
  }
  return [lindex [leaf_pad_kind $driver] 1]
}

# New and resized cells legalized, every other cell locked
proc legalize_pads {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[regexp {^(clkbuf_leafpad|clkbuf_leafsplit|clktrunk_trim)_} [$inst getName]] || [dict exists $::leaf_resized [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set ::leaf_resized {}
}

proc leaf_target {means} {
  set sorted [lsort -real $means]
  return [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
}

set file [open $reports/skew_leaves.txt w]
lassign [separate_sinks] mixed_nets leaf_buffers
puts $file "$mixed_nets tree nets drove sinks beside buffers, $leaf_buffers leaf buffers added"
set leaf_resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
  set leaves [clock_leaves]
  set means {}
  dict for {net leaf} $leaves {
    lassign $leaf driver sinks
    dict set means $net [mean_arrival $sinks]
  }
  if {$pass == 1} {
    set target [leaf_target [dict values $means]]
  }

  set added 0
  set removed 0
  set resized 0
  dict for {net leaf} $leaves {
    lassign $leaf driver sinks
    set early [expr {$target - [dict get $means $net]}]
    set delay [pad_delay $driver]
    set pads [expr {max(1, int(round(abs($early) / $delay)))}]
    if {$early > 0.6 * $delay} {
      set pads [expr {min($pads, $leaf_pad_limit - [llength [leaf_pads $driver]])}]
      for {set pad 0} {$pad < $pads} {incr pad} {
        add_leaf_pad $driver $pad
        incr added
      }
    } elseif {$early < -0.6 * $delay && [remove_leaf_pad $driver]} {
      incr removed
      for {set pad 1} {$pad < $pads && [remove_leaf_pad $driver]} {incr pad} {
        incr removed
      }
    } elseif {$early < -$leaf_tolerance && [[$driver getMaster] getName] eq "sg13g2_buf_4"} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      dict set leaf_resized [$driver getName] 1
      incr resized
    }
  }
  legalize_pads
  set values [lsort -real [dict values $means]]
  puts $file [format "pass %d: %d leaves, mean arrival %.3f to %.3f ns, target %.3f ns, %d pads added, %d removed, %d drivers resized" \
    $pass [dict size $leaves] [lindex $values 0] [lindex $values end] $target $added $removed $resized]
}

global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
set leaves [clock_leaves]
set values [lsort -real [lmap {net leaf} $leaves {mean_arrival [lindex $leaf 1]}]]
set pads 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_leafpad_* [$inst getName]]} {
    incr pads
  }
}
puts $file [format "after trimming: %d leaves, mean arrival %.3f to %.3f ns, %d pads" \
  [dict size $leaves] [lindex $values 0] [lindex $values end] $pads]
set rows [lsort -real -decreasing -index 0 [lmap {net leaf} $leaves {
  list [mean_arrival [lindex $leaf 1]] $net [[[lindex $leaf 0] getMaster] getName] [llength [leaf_pads [lindex $leaf 0]]]}]]
puts $file "latest leaves"
foreach row [lrange $rows 0 9] {
  puts $file [format "  %.3f ns  %-60s %-14s %d pads" {*}$row]
}
close $file
puts [exec cat $reports/skew_leaves.txt]
