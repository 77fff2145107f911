# Bad case for scripts/check_floorplan.tcl: the placed database with one lane 2 merge cell moved from its channel to north of its upper bank, which the check must reject
source flow/config.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set upper ""
set lower ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq "u_merge\[2\].u_bank\[1\].u_macro"} {
    set upper [$inst getBBox]
  } elseif {$name eq "u_merge\[2\].u_bank\[0\].u_macro"} {
    set lower [$inst getBBox]
  }
}
# The victim stands in the channel between the two banks, so that moving it
# adds one cell to the check's count
set bottom [expr {min([$upper yMax], [$lower yMax])}]
set top [expr {max([$upper yMin], [$lower yMin])}]
set victim ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![string match {u_merge\[2\].*} $name] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y > $bottom && $y < $top && $x > [$upper xMin] && $x < [$upper xMax]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "merge_cell: no lane 2 merge cell in its channel"
}
$victim setLocation [expr {[$upper xMin] + 100000}] [expr {[$upper yMax] + 20000}]
puts "merge_cell: [$victim getName] moved from its channel to north of u_merge\[2\].u_bank\[1\]"
write_db $build/stray_merge_cell.odb
