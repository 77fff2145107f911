# Cell density in each bank channel, between bank j of buffer 1 and bank j of buffer 0
# Usage: RGS_DB=build/rgs/place.odb openroad -exit scripts/channel_density.tcl
read_db $::env(RGS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Channel boxes from the banks' placed outlines
set channels {}
foreach inst [$block getInsts] {
  if {![regexp {u_merge\D*(\d+)\D*u_bank\D*(\d+)} [$inst getName] -> lane buffer]} continue
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict set channels $lane $buffer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach lane [lsort -integer [dict keys $channels]] {
  lassign [dict get $channels $lane 1] x1 upper_bottom x2 -
  lassign [dict get $channels $lane 0] - - - lower_top
  set y1 $lower_top
  set y2 $upper_bottom

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap_x [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set overlap_y [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      set row_area [expr {$row_area + double($overlap_x) * $overlap_y}]
    }
  }

  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
    incr cells
  }

  set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
  puts [format "channel %d  %.1f um tall  %6d cells  %9.0f um2 of cells in %9.0f um2 of rows  %5.1f%%" $lane \
    [expr {($y2 - $y1) / double($dbu)}] $cells [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $density]
}
