# Bad case for scripts/check_floorplan.tcl: the placed database with one lane 2 merge cell moved north of its upper bank, which the check must reject
source flow/config.tcl
read_db $build/place.odb
set block [ord::get_db_block]
set upper ""
set victim ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq "u_merge\[2\].u_bank\[1\].u_macro"} {
    set upper [$inst getBBox]
  } elseif {$victim eq "" && [string match {u_merge\[2\].*} $name] && ![[$inst getMaster] isBlock]} {
    set victim $inst
  }
}
$victim setLocation [expr {[$upper xMin] + 100000}] [expr {[$upper yMax] + 20000}]
puts "merge_cell: [$victim getName] moved north of u_merge\[2\].u_bank\[1\]"
write_db $build/stray_merge_cell.odb
