# clk_core trunk, taps and clock-gate clones (sourced by flow/cts.tcl)
#
# The die is cut into sixteen clock regions: four bands, one per bank pair,
# split where two pairs meet back to back, times four zones from west to
# east (staging and coefficient SRAMs, lanes and gain, bank column, east
# strip). Every clock gate gets one copy per region its registers sit in
# (per part, where a macro splits the region), and every clk_core sink of a
# region hangs on a tap net of that region. The
# trunk from the clk_core pin to the taps is built here with sg13g2_buf_16
# at computed places, and the tree builder then builds one tree per tap and
# one per clock gate, which the trunk feeds directly.
# Clocking in the Floorplan document derives the plan. The trunk's nets are
# marked special while the tree builder runs, so that it passes through
# them to the taps without rebuilding them.

set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set micron 1000

# Floorplan features
set banks {}
foreach inst [$block getInsts] {
  if {![regexp {^u_merge\\?\[(\d)\\?\]\.u_bank\\?\[(\d)\\?\]} [$inst getName] -> lane bank]} continue
  if {![[$inst getMaster] isBlock]} continue
  dict set banks $lane $bank [$inst getBBox]
}
if {[dict size $banks] != 4} {
  error "clock_trunk: [dict size $banks] bank pairs found, not 4"
}
set column_left [[dict get $banks 0 1] xMin]
set column_right [[dict get $banks 0 1] xMax]
set band_edges {}
for {set lane 0} {$lane < 3} {incr lane} {
  set lower_edge [[dict get $banks $lane 0] yMin]
  set upper_edge [[dict get $banks [expr {$lane + 1}] 1] yMax]
  lappend band_edges [expr {($lower_edge + $upper_edge) / 2}]
}
set staging_right 0
foreach inst [$block getInsts] {
  if {[string match u_staging.u_sram* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set staging_right [expr {max($staging_right, [[$inst getBBox] xMax])}]
  }
}
set zone_edges [list $staging_right $column_left $column_right]
puts [format "clock_trunk: band edges %s um, zone edges %s um" \
  [join [lmap edge $band_edges {format %.1f [expr {$edge / 1000.0}]}] ", "] \
  [join [lmap edge $zone_edges {format %.1f [expr {$edge / 1000.0}]}] ", "]]

proc clock_region {x y} {
  set band 0
  foreach edge $::band_edges {
    if {$y < $edge} {
      incr band
    }
  }
  set zone 0
  foreach edge $::zone_edges {
    if {$x >= $edge} {
      incr zone
    }
  }
  return "${band}${zone}"
}

proc pin_region {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [clock_region $x $y]
}

# Macro outlines with their halo, and the core
set macro_boxes {}
set halo [expr {int($macro_halo * $micron)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc covering_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return {}
}

# A point on a macro moves to the nearest free place beside it. The
# legalizer would otherwise put the cell on whichever side had room, which
# for a staging SRAM can be 120 um from its loads.
proc clear_of_macros {x y} {
  set box [covering_macro $x $y]
  if {![llength $box]} {
    return [list $x $y]
  }
  lassign $box left bottom right top
  lassign $::core_box core_left core_bottom core_right core_top
  set margin 4000
  set best [list $x $y]
  set best_distance -1
  foreach point [list [list [expr {$left - $margin}] $y] [list [expr {$right + $margin}] $y] \
      [list $x [expr {$bottom - $margin}]] [list $x [expr {$top + $margin}]]] {
    lassign $point point_x point_y
    if {$point_x < $core_left || $point_x > $core_right || $point_y < $core_bottom || $point_y > $core_top} continue
    if {[llength [covering_macro $point_x $point_y]]} continue
    set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

proc part_name {region part} {
  if {$part == 0} {
    return $region
  }
  return ${region}s$part
}

# Pins split by the side of a macro they lie on, where their centre falls
# on it or where at least a sixth of them lie on each of two opposite
# sides, until no group is split so. A staging SRAM spans its whole zone,
# so a region's registers can sit above and below it.
proc macro_sides {box iterms} {
  lassign $box left bottom right top
  set sides {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set outside [list [expr {$left - $x}] [expr {$x - $right}] [expr {$bottom - $y}] [expr {$y - $top}]]
    set side [lsearch -exact $outside [tcl::mathfunc::max {*}$outside]]
    dict lappend sides $side $iterm
  }
  return $sides
}

proc splitting_macro {iterms} {
  set box [covering_macro {*}[pin_centre $iterms]]
  if {[llength $box]} {
    return $box
  }
  set share [expr {[llength $iterms] / 6.0}]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set counts {0 0 0 0}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {$x > $left && $x < $right} {
        lset counts [expr {$y < $bottom ? 2 : 3}] [expr {[lindex $counts [expr {$y < $bottom ? 2 : 3}]] + 1}]
      } elseif {$y > $bottom && $y < $top} {
        lset counts [expr {$x < $left ? 0 : 1}] [expr {[lindex $counts [expr {$x < $left ? 0 : 1}]] + 1}]
      }
    }
    lassign $counts west east south north
    if {($west >= $share && $east >= $share) || ($south >= $share && $north >= $share)} {
      return $box
    }
  }
  return {}
}

proc macro_clusters {iterms} {
  set box [splitting_macro $iterms]
  if {![llength $box]} {
    return [list $iterms]
  }
  set clusters {}
  dict for {side members} [macro_sides $box $iterms] {
    lappend clusters {*}[macro_clusters $members]
  }
  return [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]
}

# Sinks on the clk_core pin's net
# Registers and clock gates only: the SRAM clocks are off the net here, and
# a buffer on it would mean the net was not taken from placement.
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [$port_box xMax]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set gates {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  } elseif {![$master isSequential]} {
    error "clock_trunk: [[$iterm getInst] getName] ([$master getName]) on clk_core"
  }
}

# Clock gates cloned by region
# Each copy takes the original's enable and test enable, and sits at the
# centre of the registers it drives in its region, or in one part of it
# where a macro splits the region. The original keeps the largest group.
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend by_region [pin_region $iterm] $iterm
  }
  set groups {}
  dict for {region members} $by_region {
    set part 0
    foreach cluster [macro_clusters $members] {
      lappend groups [part_name $region $part] $cluster
      incr part
    }
  }
  set order [lsort -decreasing -integer -stride 2 -index 1 \
    [concat {*}[lmap {group members} $groups {list $group [llength $members]}]]]
  set first 1
  foreach {group count} $order {
    set members [dict get $groups $group]
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_r$group"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block "[$gated_net getName]_r$group"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr clones
    }
    lassign [clear_of_macros {*}[pin_centre $members]] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "clock_trunk: [llength $gates] clock gates, $clones copies added"

# Regions and their taps
# A tap stands at the centre of its region's registers, and a region that a
# macro splits gets one tap for each part. The region's clock gates are kept
# apart: they are fed from the trunk directly (below), so that a gate and
# its tree don't wait for the registers' tree above them.
set regions {}
set region_gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend region_gates [pin_region $iterm] $iterm
  } else {
    dict lappend regions [pin_region $iterm] $iterm
  }
}
set taps {}
set tap_sinks {}
foreach region [lsort [dict keys $regions]] {
  set part 0
  foreach cluster [macro_clusters [dict get $regions $region]] {
    set tap [part_name $region $part]
    dict set taps $region $tap [clear_of_macros {*}[pin_centre $cluster]]
    dict set tap_sinks $tap $cluster
    incr part
  }
}
foreach region [dict keys $region_gates] {
  if {![dict exists $taps $region]} {
    error "clock_trunk: region $region has clock gates but no registers"
  }
}

proc trunk_buffer {name x y input} {
  lassign [clear_of_macros [expr {int($x)}] [expr {int($y)}]] x y
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Trunk
# One spine along the pin's height: the root at the pin, a node at the
# centre of the west zone, one at the column's west mouth and one just east
# of the column, which the spine crosses where two bank pairs meet. Each
# region is fed by a branch buffer at its spine node. Regions nearer the pin
# get padding buffers halfway along their branch, so that every tap is the
# same number of stages from the pin.
set root_net [trunk_buffer clktrunk_root [expr {$port_x + 10 * $micron}] $port_y $clock_net]
set zone_x {}
for {set zone 0} {$zone < 4} {incr zone} {
  set xs {}
  dict for {region parts} $taps {
    if {[string index $region 1] == $zone} {
      dict for {tap point} $parts {
        lappend xs [lindex $point 0]
      }
    }
  }
  dict set zone_x $zone [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set west_net [trunk_buffer clktrunk_west [dict get $zone_x 0] $port_y $root_net]
set mouth_net [trunk_buffer clktrunk_mouth [expr {$column_left - 15 * $micron}] $port_y $west_net]
set east_net [trunk_buffer clktrunk_east [expr {$column_right + 15 * $micron}] $port_y $mouth_net]
set mouth_north [trunk_buffer clktrunk_mouth_north [expr {$column_left - 15 * $micron}] [expr {$port_y + 20 * $micron}] $mouth_net]
set mouth_south [trunk_buffer clktrunk_mouth_south [expr {$column_left - 15 * $micron}] [expr {$port_y - 20 * $micron}] $mouth_net]

# Buffers from the pin to a region's branch buffer, and the node feeding it
set node_of {}
dict for {region parts} $taps {
  set band [string index $region 0]
  switch [string index $region 1] {
    0 { dict set node_of $region [list $west_net [dict get $zone_x 0] 2] }
    3 { dict set node_of $region [list $east_net [expr {$column_right + 15 * $micron}] 4] }
    default {
      set node [expr {$band < 2 ? $mouth_north : $mouth_south}]
      dict set node_of $region [list $node [expr {$column_left - 15 * $micron}] 4]
    }
  }
}
set deepest [tcl::mathfunc::max {*}[lmap {region node} $node_of {lindex $node 2}]]
set tap_nets {}
dict for {region parts} $taps {
  set region_sinks {}
  dict for {tap point} $parts {
    lappend region_sinks {*}[dict get $tap_sinks $tap]
  }
  lassign [pin_centre $region_sinks] centre_x centre_y
  lassign [dict get $node_of $region] net node_x stages
  set net [trunk_buffer clktrunk_branch_r$region $node_x $port_y $net]
  for {set pad 0} {$pad < $deepest - $stages} {incr pad} {
    set share [expr {($pad + 1.0) / ($deepest - $stages + 1)}]
    set net [trunk_buffer clktrunk_pad${pad}_r$region \
      [expr {$node_x + ($centre_x - $node_x) * $share}] [expr {$port_y + ($centre_y - $port_y) * $share}] $net]
  }
  set feed_from $net
  dict for {tap point} $parts {
    lassign $point tap_x tap_y
    set tap_net [trunk_buffer clktrunk_tap_r$tap $tap_x $tap_y $feed_from]
    foreach iterm [dict get $tap_sinks $tap] {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    puts [format "clock_trunk: region %s, tap %s, %5d registers at (%.1f, %.1f) um, %d padding buffers" \
      $region $tap [llength [dict get $tap_sinks $tap]] [expr {$tap_x / 1000.0}] [expr {$tap_y / 1000.0}] \
      [expr {$deepest - $stages}]]
  }

  # Gate feeds: one buffer for every seven gates of the region, in order
  # from west to east, at their centre
  set gates {}
  if {[dict exists $region_gates $region]} {
    set gates [lsort -command {apply {{a b} {
      expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} [dict get $region_gates $region]]
  }
  set feeds 0
  for {set first 0} {$first < [llength $gates]} {incr first 7} {
    set group [lrange $gates $first [expr {$first + 6}]]
    set feed [trunk_buffer clktrunk_feed${feeds}_r$region {*}[pin_centre $group] $feed_from]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $feed
    }
    incr feeds
  }
  if {$feeds + [dict size $parts] > 8} {
    error "clock_trunk: region $region needs $feeds gate feeds and [dict size $parts] taps, over the fanout limit"
  }
  puts "clock_trunk: region $region, [llength $gates] gates on $feeds feeds"
}

set trunk_nets [list $clock_net]
foreach net [$block getNets] {
  if {[string match clktrunk_* [$net getName]] && ![string match clktrunk_tap_* [$net getName]]} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  $net setSpecial
}
