# Floorplan and scan checks on a placed database (openroad -exit scripts/check_floorplan.tcl)
source flow/config.tcl
source flow/stitch.tcl
set database [expr {[info exists ::env(RGS_CHECK_DB)] ? $::env(RGS_CHECK_DB) : "$build/place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {verdict item detail} {
  puts [format "%-5s %-22s %s" $verdict $item $detail]
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

# Utilization
# Held to 52% within one point on the final database only. At placement,
# before the tree and the repairs, it is a figure.
set stage [expr {[info exists ::env(RGS_CHECK_STAGE)] ? $::env(RGS_CHECK_STAGE) : "place"}]
lassign [cell_and_row_area $block] cell_area row_area
set utilization [expr {100.0 * $cell_area / $row_area}]
set detail [format "%.1f%% (%.0f um2 of cells in %.0f um2 of rows)" $utilization $cell_area $row_area]
set revision [expr {[info exists ::env(RGS_REVISION)] ? $::env(RGS_REVISION) : "base"}]
if {$stage ne "final"} {
  result INFO utilization "$detail at $stage, a figure only"
} elseif {$revision eq "final"} {
  # The final revision adds its weighting in the base's outline, so its
  # figure is reported against the specification's "about 56%"
  result INFO utilization "$detail, final revision, against about 56%"
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  result FAIL utilization "$detail, outside $utilization_target% +/- $utilization_tolerance"
} else {
  result PASS utilization "$detail, within $utilization_target% +/- $utilization_tolerance"
}

# Macros inside the core, on the grid, apart by their halos
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set halo [expr {int($macro_halo * 1000)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name is outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] - $halo < [$far xMax] && [$far xMin] < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$far yMax] && [$far yMin] < [$box yMax] + $halo} {
      lappend problems "$name and [$other getName] are closer than the halo"
    }
  }
}
if {[llength $macros] != 12} {
  lappend problems "[llength $macros] macros instead of 12"
}
if {[llength $problems]} {
  result FAIL macros [join $problems {; }]
} else {
  result PASS macros "12 inside the core, on the grid, $macro_halo um halos clear"
}

# Macro orientation and arrangement
# Banks: buffer 1 R0 above its channel, buffer 0 MX below it, lane 0 at the
# top. Staging and coefficient SRAMs face each other and the lanes.
set problems {}
set banks {}
set staging {}
set coefficients {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {u_merge\D*(\d+)\D*u_bank\D*(\d+)} $name -> lane buffer]} {
    dict set banks $lane $buffer $inst
    set expected [expr {$buffer == 1 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      lappend problems "$name is [$inst getOrient], not $expected"
    }
  } elseif {[string match *u_staging* $name]} {
    lappend staging $inst
  } elseif {[string match *u_coef* $name]} {
    lappend coefficients $inst
  } else {
    lappend problems "$name ($master) is not a planned macro"
  }
}
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set previous_bottom {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {![dict exists $banks $lane 0] || ![dict exists $banks $lane 1]} {
    lappend problems "lane $lane lacks a bank"
    continue
  }
  set upper [[dict get $banks $lane 1] getBBox]
  set lower [[dict get $banks $lane 0] getBBox]
  set channel [expr {[$upper yMin] - [$lower yMax]}]
  if {[$upper xMin] != [$lower xMin] || $channel < 60000} {
    lappend problems "lane $lane banks do not stand over a channel of at least 60 um ([um $channel] um)"
  }
  if {([$lower xMin] + [$lower xMax]) / 2 <= $core_middle_x} {
    lappend problems "lane $lane banks are not east of the centre"
  }
  if {$previous_bottom ne "" && [$upper yMax] > $previous_bottom} {
    lappend problems "lane $lane is not below lane [expr {$lane - 1}]"
  }
  set previous_bottom [$lower yMin]
}
foreach group [list $staging $coefficients] kind {staging coefficient} {
  if {[llength $group] != 2} {
    lappend problems "[llength $group] $kind SRAMs"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $group] top bottom
  if {[$top getOrient] ne "R0" || [$bottom getOrient] ne "MX"} {
    lappend problems "$kind SRAMs are [$top getOrient] over [$bottom getOrient], not R0 over MX"
  }
}
if {[llength $problems]} {
  result FAIL orientation [join $problems {; }]
} else {
  result PASS orientation "banks R0 over MX around four channels, staging and coefficient SRAMs face the logic"
}

# Merge cells beside their banks
# Each merge should keep to its channel and the mouth west of its bank pair,
# never north or south of the pair or east of the column. The flow does not
# yet hold it (runs/07), so it fails on the final database and is a figure
# on the placed one.
set problems {}
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![regexp {^u_merge\[(\d)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} continue
  if {![dict exists $banks $lane 0] || ![dict exists $banks $lane 1]} continue
  set upper [[dict get $banks $lane 1] getBBox]
  set lower [[dict get $banks $lane 0] getBBox]
  set box [$inst getBBox]
  set inside [expr {[$box yMin] >= [$lower yMin] && [$box yMax] <= [$upper yMax] && [$box xMax] <= [$lower xMax]}]
  if {$inside && [$box xMax] > [$lower xMin]} {
    set inside [expr {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]}]
  }
  if {!$inside} {
    incr stray
    if {[llength $problems] < 5} {
      lappend problems "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) um"
    }
  }
}
if {$stray && $stage ne "final"} {
  result INFO merge_cells "$stray merge cells outside their channel and west mouth at $stage, such as [join $problems {; }]"
} elseif {$stray} {
  result FAIL merge_cells "$stray merge cells outside their channel and west mouth, such as [join $problems {; }]"
} else {
  result PASS merge_cells "every merge cell in its own channel or the mouth west of its bank pair"
}

# Pin sides and layers
set sides {
  hist_* west clk_core west core_rst_n west
  ret_* east
  apb_* north pclk north presetn north
  test_mode south scan_* south
}
set die [$block getDieArea]
set problems {}
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    lappend problems "$name has no planned side"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      switch $side {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        east  { set ok [expr {[$box xMax] == [$die xMax]}] }
        north { set ok [expr {[$box yMax] == [$die yMax]}] }
        south { set ok [expr {[$box yMin] == [$die yMin]}] }
      }
      if {!$ok} {
        lappend problems "$name is not on the $side edge"
      }
      if {$layer ni {Metal2 Metal3}} {
        lappend problems "$name is on $layer"
      }
      incr placed
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend problems "$name is not placed"
  }
}
if {[llength $problems]} {
  result FAIL pins [join [lrange $problems 0 9] {; }]
} else {
  result PASS pins "$placed signal pins on their sides, Metal2 and Metal3"
}

# Scan chains
set problems {}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [lindex $scan_chain_clocks $chain]
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$input getNet]
  set flops 0
  set last ""
  set reached 0
  while {1} {
    set loads [loads_of $net]
    set next {}
    foreach load $loads {
      if {[lindex $load 0] eq "port" && [lindex $load 1] eq "scan_out\[$chain\]"} {
        set reached 1
      } elseif {[lindex $load 0] eq "pin" && [[[lindex $load 1] getMTerm] getName] eq "SCD"} {
        lappend next [[lindex $load 1] getInst]
      }
    }
    if {$reached} break
    if {[llength $next] != 1} {
      lappend problems "chain $chain splits or stops after $flops flops"
      break
    }
    set last [lindex $next 0]
    if {![is_scan_flop $last]} {
      lappend problems "chain $chain passes [$last getName] ([[$last getMaster] getName])"
      break
    }
    if {[dict exists $on_chain [$last getName]]} {
      lappend problems "chain $chain meets [$last getName] a second time"
      break
    }
    dict set on_chain [$last getName] $chain
    set clock [clock_source $last]
    if {$clock ne $wanted} {
      lappend problems "chain $chain holds [$last getName] on '$clock'"
      break
    }
    incr flops
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$last getName]"
      break
    }
  }
  if {$reached && $last ne "" && [sync_second_stage $last] ne ""} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $flops
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
    set enable [source_of [[$inst findITerm SCE] getNet]]
    if {$enable ne {port scan_en}} {
      lappend problems "[$inst getName] has SCE from [lindex $enable 1]"
    }
  } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
    set enable [source_of [[$inst findITerm SCE] getNet]]
    if {$enable ne {port scan_en}} {
      lappend problems "clock gate [$inst getName] has its test enable off scan_en"
    }
  } else {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  lappend problems "[llength $plain] flops without scan, such as [lindex $plain 0]"
}
if {[llength $problems]} {
  result FAIL chains [join [lrange $problems 0 9] {; }]
} else {
  result PASS chains "8 chains of $lengths flops, $scan_flops scan flops in all, ends clear of synchronizers"
}

# Routing layers
set problems {}
if {$top_signal_layer ne "Metal5" || $signal_layers ne "Metal2-Metal5"} {
  lappend problems "the flow routes signals on $signal_layers"
}
set layered [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend problems "[$net getName] has a strap on TopMetal2"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $layered && [[$decoder getLayer] getName] in {TopMetal1 TopMetal2}} {
      lappend problems "[$net getName] is routed on [[$decoder getLayer] getName]"
      break
    }
  }
}
if {[llength $problems]} {
  result FAIL layers [join [lrange $problems 0 9] {; }]
} else {
  result PASS layers "signals on $signal_layers, no TopMetal2"
}

if {$failures} {
  puts "check_floorplan: $failures failed on $database"
  exit 1
}
puts "check_floorplan: all passed on $database"
