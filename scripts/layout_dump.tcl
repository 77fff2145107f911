# Boxes of the die, the macros and every placed cell by unit, for scripts/layout_picture.py
# Usage: RGS_DB=build/rgs/place.odb RGS_DUMP=build/rgs/place.boxes openroad -exit scripts/layout_dump.tcl
read_db $::env(RGS_DB)
set block [ord::get_db_block]
set scale [$block getDefUnits]
set out [open $::env(RGS_DUMP) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match "*TAP*" [$master getName]]} continue
  set name [$inst getName]
  set dot [string first . $name]
  set unit [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "top"}]
  regsub -all {\\} $unit {} unit
  regsub {\[.*\]$} $unit {} unit
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  puts $out "$kind $unit [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}
close $out
