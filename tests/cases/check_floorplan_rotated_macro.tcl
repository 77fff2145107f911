# Bad case for scripts/check_floorplan.tcl: the placed database with bank 1 of buffer 1 turned to R180, which the check must reject
source flow/config.tcl
read_db $build/place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {u_merge\D*1\D*u_bank\D*1\D} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}
write_db $build/rotated_macro.odb
