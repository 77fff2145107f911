# Scan chain rules and stitching by placement

# The net's driver as {port NAME} or {pin ITERM}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

# Walk back through buffers to the real driver
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} {
      return $driver
    }
    set inst [[lindex $driver 1] getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Loads of a net, through buffers
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads_of $next]
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc is_scan_flop {inst} {
  return [string match $::scan_flop_pattern [[$inst getMaster] getName]]
}

# The clock port behind a flop's clock pin, through buffers, inverters and
# gates. Results are kept per net, because a clock net has thousands of pins.
set clock_sources {}
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getId]
  if {![dict exists $::clock_sources $key]} {
    dict set ::clock_sources $key [trace_clock $net]
  }
  return [dict get $::clock_sources $key]
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "port"} {
      return [lindex $driver 1]
    }
    if {[lindex $driver 0] ne "pin"} {
      return ""
    }
    set cell [[lindex $driver 1] getInst]
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell] || [string match {sg13g2_clkbuf*} $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match {sg13g2_inv*} $master] || [string match {sg13g2_clkinv*} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes a signal from a port, a tie or another
# clock's flop, and feeds exactly one flop on its own clock (the second stage).
# Returns the second stage, or an empty string.
proc sync_second_stage {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    return ""
  }
  set functional {}
  foreach load [loads_of [$output getNet]] {
    if {[lindex $load 0] eq "pin" && [[[lindex $load 1] getMTerm] getName] eq "SCD"} continue
    lappend functional $load
  }
  if {[llength $functional] != 1 || [lindex $functional 0 0] ne "pin"} {
    return ""
  }
  set load [lindex $functional 0 1]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $next]} {
    return ""
  }
  set clock [clock_source $inst]
  if {[clock_source $next] ne $clock} {
    return ""
  }
  set input [[$inst findITerm D] getNet]
  if {$input eq "NULL"} {
    return $next
  }
  set driver [source_of $input]
  if {[lindex $driver 0] ne "pin"} {
    return $next
  }
  set origin [[lindex $driver 1] getInst]
  if {[string match {sg13g2_tie*} [[$origin getMaster] getName]]} {
    return $next
  }
  if {[[$origin getMaster] isSequential] && ![[$origin getMaster] isBlock] && [clock_source $origin] ne $clock} {
    return $next
  }
  return ""
}

# A net left without loads loses its driver, back through buffers to a tie
proc remove_dead_driver {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]]} {
      return
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[is_buffer $inst]} {
        set next [[$inst findITerm A] getNet]
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
      } elseif {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch the chains
# Flops are split by clock, clk_core into seven strips of equal flop count
# from west to east. Each chain runs north along the west half of its strip
# and back south along the east half, so both ends come near the south pins.
# A synchronizer's two stages stay together, first stage first, so that no
# chain ends on a first stage and no first stage drives more than its
# second stage and that same flop's scan input.
proc stitch_chains {block report} {
  set units {clk_core {} pclk {}}
  set second_stages {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set seconds {}
  foreach inst $flops {
    set second [sync_second_stage $inst]
    dict set seconds [$inst getName] $second
    if {$second ne ""} {
      dict set second_stages [$second getName] 1
    }
  }
  foreach inst $flops {
    if {[dict exists $second_stages [$inst getName]]} continue
    set clock [clock_source $inst]
    if {![dict exists $units $clock]} {
      error "stitch: [$inst getName] is clocked from '$clock'"
    }
    set members [list $inst]
    set second [dict get $seconds [$inst getName]]
    if {$second ne ""} {
      lappend members $second
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y $members]
  }

  set chains {}
  set core_units [lsort -integer -index 0 [dict get $units clk_core]]
  set total 0
  foreach unit $core_units {
    incr total [llength [lindex $unit 2]]
  }
  set chain 0
  set count 0
  set strips {{} {} {} {} {} {} {}}
  foreach unit $core_units {
    if {$count >= ($chain + 1) * $total / 7.0 && $chain < 6} {
      incr chain
    }
    lset strips $chain end+1 $unit
    incr count [llength [lindex $unit 2]]
  }
  lappend strips [lsort -integer -index 0 [dict get $units pclk]]

  set file [open $report w]
  puts $file [format "%-6s %-9s %7s %14s %14s" chain clock flops "kept pairs" "length (um)"]
  for {set chain 0} {$chain < 8} {incr chain} {
    set strip [lindex $strips $chain]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]
    set west {}
    set east {}
    foreach unit $strip {
      if {[lindex $unit 0] < $middle} {
        lappend west $unit
      } else {
        lappend east $unit
      }
    }
    set order [concat [lsort -integer -index 1 $west] [lsort -integer -decreasing -index 1 $east]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $input connect $net
    }
    set flops 0
    set pairs 0
    set length 0
    set previous {}
    foreach unit $order {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "scan_chain_${chain}_$flops"]
          $output connect $net
        }
        if {[llength $previous]} {
          lassign [$inst getLocation] x y
          set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [$inst getLocation]
        incr flops
      }
      if {[llength [lindex $unit 2]] > 1} {
        incr pairs
      }
    }

    # The RTL ties scan_out low. The port's old driver goes (with its tie
    # and the port buffer on it), and the chain's last flop drives the port
    # through a buffer of its own at the pin.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_dead_driver $old
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
    set clock [expr {$chain < 7 ? "clk_core" : "pclk"}]
    puts $file [format "%-6d %-9s %7d %14d %14.0f" $chain $clock $flops $pairs [expr {$length / 1000.0}]]
  }
  close $file
}
