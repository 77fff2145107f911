# Placement: global placement, scan stitching, repair and legalization
source flow/config.tcl
read_corners
read_db $build/pdn.odb
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Ports get their own buffers at the edge
buffer_ports

# Regions
# The peak engine is kept in the east strip, next to the return pins and the
# east end of the bank channels, and the gain unit between the lanes and the
# channels' west mouths (Floorplan, West region and east strip). Without
# them the placer spread both units over both sides of the bank column, and
# their nets overflowed it at global route. Both regions are inclusive: other
# cells may stand in them too.
proc bank_column {block} {
  set left {}
  set right {}
  set bottom {}
  set top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    foreach {var value compare} [list left [$box xMin] < right [$box xMax] > bottom [$box yMin] < top [$box yMax] >] {
      if {[set $var] eq {} || [expr "$value $compare [set $var]"]} {
        set $var $value
      }
    }
  }
  return [list $left $bottom $right $top]
}

proc unit_region {block name box prefixes} {
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach prefix $prefixes {
      if {[string match $prefix $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "place: no cell for region $name"
  }
  puts [format "region %-6s %6d cells in (%.1f %.1f) (%.1f %.1f) um" $name $count \
    {*}[lmap value $box {expr {$value / 1000.0}}]]
}

proc ports_buffers {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      lappend found [[$iterm getInst] getName]
    }
  }
  return $found
}

set core [$block getCoreArea]
lassign [bank_column $block] column_left column_bottom column_right column_top
set micron 1000
set margin [expr {int(($macro_halo + 3.0) * $micron)}]
unit_region $block peak \
  [list [expr {$column_right + $margin}] [$core yMin] [$core xMax] [$core yMax]] \
  [concat {u_peak.*} [ports_buffers $block ret_*]]
unit_region $block gain \
  [list [expr {$column_left - 380 * $micron}] [expr {$column_bottom + 55 * $micron}] \
     [expr {$column_left - 40 * $micron}] [expr {$column_top - 70 * $micron}]] \
  {u_gain.*}

# Keep-out at the channels' east mouths
# In the final revision the nets between the merges and the peak engine
# ran out of tracks at the peak engine's west edge, beside channel 3's east
# mouth, so that the ECO rounds' new wires detoured round it (run record of
# KF4). A soft blockage keeps global placement out of each channel's east
# mouth to leave those tracks to the wires. It steers global placement only,
# like the regions.
set keepout [expr {[info exists ::env(RGS_MOUTH_KEEPOUT)] ? $::env(RGS_MOUTH_KEEPOUT) : 0}]
set keepouts {}
if {$keepout > 0} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend banks [list [$box yMin] [$box yMax]]
  }
  set banks [lsort -integer -index 0 $banks]
  set reach [expr {20 * $micron}]
  foreach lower [lrange $banks 0 end-1] upper [lrange $banks 1 end] {
    set channel_bottom [lindex $lower 1]
    set channel_top [lindex $upper 0]
    if {$channel_top - $channel_bottom < 50 * $micron} continue
    set blockage [odb::dbBlockage_create $block $column_right [expr {$channel_bottom - $reach}] \
      [expr {$column_right + int($keepout * $micron)}] [expr {$channel_top + $reach}]]
    $blockage setSoft
    lappend keepouts $blockage
    puts [format "keep-out (%.1f %.1f) (%.1f %.1f) um" [expr {$column_right / 1000.0}] [expr {($channel_bottom - $reach) / 1000.0}] \
      [expr {$column_right / 1000.0 + $keepout}] [expr {($channel_top + $reach) / 1000.0}]]
  }
  if {![llength $keepouts]} {
    error "place: no channel for the keep-out"
  }
}

# Global placement
# The target density stays near 60% so that the bank channels keep room for
# the capture flops and the hold cells that come after the clock tree. A
# netlist too large for that gets five points above its own utilization.
lassign [cell_and_row_area $block] cell_area row_area
set density [expr {max(0.60, $cell_area / $row_area + 0.05)}]
puts [format "global placement density %.2f" $density]
global_placement -timing_driven -density $density

# Regions and keep-outs off
# They steer global placement only. Legalizing inside them was slow, and the
# repair and tree buffers that come later belong to no unit.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
foreach blockage $keepouts {
  odb::dbBlockage_destroy $blockage
}

# SRAM capture flops at their pins
# Each A_DOUT drives one flop. It is put at the pin, in the first row clear
# of the halo, so that the SRAM sees one short load (its tables end at
# 64 fF); the legalizer spreads each bank's 64 flops along its edge.
set row_height 3780
set halo [expr {int($macro_halo * $micron)}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set facing_down [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {![[$flop getMaster] isSequential]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$flop getMaster] getWidth]
    if {$facing_down} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    $flop setLocation [expr {$pin_x - $width / 2}] $y
    incr moved
  }
}
puts "place: $moved SRAM capture flops put at their pins"

# Clock gates at their registers
# Each gate goes to the centre of the registers that it clocks, so that the
# tree below it stays short. One coefficient write gate stood 1.3 mm from
# its SRAM's write registers in an earlier run.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

write_db $build/place_global.odb

# Scan chains
source flow/stitch.tcl
stitch_chains $block $reports/place_chains.txt
puts [exec cat $reports/place_chains.txt]

# Repair at the slow corner
# Legalization moves cells far at this density, so the parasitics are
# estimated again before each repair. The functional constraints hold
# scan_en at 0, and repair_design leaves a constant net alone: it drives
# every scan flop and clock gate, so it is freed for repair_design and held
# again for timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
global_connect

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 3 > $reports/place_timing.txt
tee -file $reports/place_summary.txt {report_worst_slack -max -digits 3}
tee -file $reports/place_summary.txt -append {report_tns -digits 3}
tee -file $reports/place_summary.txt -append {report_worst_slack -min -digits 3}

proc unit_of {name} {
  set dot [string first . $name]
  if {$dot <= 0} {
    return "(top)"
  }
  return [string map {\\ {}} [string range $name 0 [expr {$dot - 1}]]]
}

# Worst paths by start, end, depth and unit
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      incr depth
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  lappend worst [list [get_property $path_end slack] $depth $start $end]
}
set file [open $reports/place_paths.txt w]
puts $file [format "%8s %5s  %-12s %-12s  %s" slack depth from to "startpoint -> endpoint"]
foreach path [lrange [lsort -real -index 0 $worst] 0 19] {
  lassign $path slack depth start end
  puts $file [format "%8.3f %5d  %-12s %-12s  %s -> %s" $slack $depth [unit_of $start] [unit_of $end] $start $end]
}
close $file

# Utilization: standard cells over the rows left once macros and halos are out
lassign [cell_and_row_area $block] cell_area row_area
set unit_area {}
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set unit [unit_of [$inst getName]]
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0) + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  dict incr unit_cells $unit
}
set file [open $reports/place_utilization.txt w]
puts $file [format "standard cell area %.0f um2, row area %.0f um2, utilization %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts $file ""
puts $file [format "%-16s %8s %12s" unit cells "area (um2)"]
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
  puts $file [format "%-16s %8d %12.0f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $file
puts [exec cat $reports/place_utilization.txt]

# Checks
check_placement -verbose
check_constraints place
check_supplies place

write_db $build/place.odb
