# Taps and gates trimmed to one arrival (sourced by flow/cts.tcl once the
# trees are built, and by flow/skew.tcl on the global routes)
#
# Each tap's register tree and each clock gate's tree is read at the slow
# corner, and every one whose late arrival (the 95th percentile of its
# sinks) is early gets sg13g2_buf_16 stages: right after the tap
# buffer, or ahead of the gate's clock pin. A late one loses such stages
# again. So the coarse padding is on the trunk, and flow/clock_leaves.tcl
# trims the leaves on the global routes. Two passes, because a stage's delay
# depends on what it drives.

set pad_master [[ord::get_db] findMaster sg13g2_buf_16]
set pad_delay 0.105
if {![info exists balance_parasitics]} {
  set balance_parasitics -placement
}
if {![info exists balance_report]} {
  set balance_report cts_regions
}
set pad_index 0
foreach inst [$block getInsts] {
  if {[regexp {^clktrunk_trim_(\d+)$} [$inst getName] -> index]} {
    set pad_index [expr {max($pad_index, $index + 1)}]
  }
}

proc region_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
        set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match $::scan_flop_pattern $master] || [[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc net_driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set units {}
foreach inst [$block getInsts] {
  if {[string match clktrunk_tap_r* [$inst getName]]} {
    lappend units $inst
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
      && [regexp {^clktrunk_(feed|trim)} [net_driver_name [[$inst findITerm CLK] getNet]]]} {
    lappend units $inst
  }
}

proc unit_arrivals {} {
  set result {}
  foreach unit $::units {
    set output [$unit findITerm [expr {[[$unit getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
    set arrivals [lmap pin [region_sinks [$output getNet]] {get_property $pin arrival_max_rise}]
    set arrivals [lsort -real $arrivals]
    set high [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
    dict set result $unit [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $high]
  }
  return $result
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A trim taken out again: the one right after a tap buffer, or right ahead
# of a gate's clock pin
proc remove_trim {unit} {
  if {[[$unit getMaster] getName] eq "sg13g2_slgcp_1"} {
    set pin [$unit findITerm CLK]
    set trim [net_driver_inst [$pin getNet]]
    if {$trim eq "NULL" || ![string match clktrunk_trim_* [$trim getName]]} {
      return 0
    }
    set input [[$trim findITerm A] getNet]
    set output [$pin getNet]
    $pin disconnect
    $pin connect $input
  } else {
    set input [[$unit findITerm X] getNet]
    set trim NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal] && [string match clktrunk_trim_* [[$iterm getInst] getName]]} {
        set trim [$iterm getInst]
      }
    }
    if {$trim eq "NULL"} {
      return 0
    }
    set output [[$trim findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $output
  return 1
}

set file [open $reports/$balance_report.txt w]
proc estimate_arrivals {} {
  if {$::balance_parasitics eq "-global_routing"} {
    global_route -congestion_iterations 50 -allow_congestion
  }
  estimate_parasitics $::balance_parasitics
}

# Units are lined up by their late arrival (the 95th percentile of their
# sinks), so that the leaves below only ever need delay added. The target is
# the latest such arrival once the latest tenth of the sinks are left out.
# A few gates with a heavy net can't be padded to, and a target at the
# latest put the whole block 0.4 ns later on the global routes.
proc balance_target {arrivals} {
  set highs {}
  set total 0
  dict for {unit range} $arrivals {
    lassign $range earliest latest count high
    lappend highs [list $high $count]
    incr total $count
  }
  set seen 0
  foreach entry [lsort -real -index 0 $highs] {
    lassign $entry high count
    incr seen $count
    if {$seen >= 0.9 * $total} {
      return $high
    }
  }
  return [lindex [lsort -real -index 0 $highs] end 0]
}

for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_arrivals
  set arrivals [unit_arrivals]
  set target [balance_target $arrivals]
  puts $file [format "pass %d, slow corner, parasitics %s, target late arrival %.3f ns" $pass $balance_parasitics $target]
  puts $file [format "%-44s %6s %9s %9s %9s %6s" "tap or gate" sinks earliest late latest pads]
  dict for {unit range} $arrivals {
    lassign $range earliest latest count high
    set pads [expr {int(round(($target - $high) / $pad_delay))}]
    puts $file [format "%-44s %6d %9.3f %9.3f %9.3f %6d" [$unit getName] $count $earliest $high $latest $pads]
    while {$pads < 0 && [remove_trim $unit]} {
      incr pads
    }
    if {$pads <= 0} continue
    lassign [$unit getLocation] x y
    if {[[$unit getMaster] getName] eq "sg13g2_slgcp_1"} {
      set pin [$unit findITerm CLK]
      set input [$pin getNet]
      $pin disconnect
      for {set pad 0} {$pad < $pads} {incr pad} {
        set buffer [odb::dbInst_create $block $pad_master clktrunk_trim_$pad_index]
        set output [odb::dbNet_create $block clktrunk_trim_${pad_index}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {$x - ($pads - $pad) * 8000}] $y
        $buffer setPlacementStatus PLACED
        set input $output
        incr pad_index
      }
      $pin connect $input
    } else {
      set pin [$unit findITerm X]
      set from [$pin getNet]
      $pin disconnect
      for {set pad 0} {$pad < $pads} {incr pad} {
        set buffer [odb::dbInst_create $block $pad_master clktrunk_trim_$pad_index]
        set input [odb::dbNet_create $block clktrunk_trim_${pad_index}_in]
        $input setSigType CLOCK
        [$buffer findITerm X] connect $from
        [$buffer findITerm A] connect $input
        $buffer setLocation [expr {$x + ($pad + 1) * 8000}] $y
        $buffer setPlacementStatus PLACED
        set from $input
        incr pad_index
      }
      $pin connect $from
    }
  }
}
estimate_arrivals
set arrivals [unit_arrivals]
puts $file "after trimming"
dict for {unit range} $arrivals {
  lassign $range earliest latest count
  puts $file [format "%-44s %6d %9.3f %9.3f" [$unit getName] $count $earliest $latest]
}
close $file
puts [exec cat $reports/$balance_report.txt]
