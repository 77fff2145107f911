# Bad case for scripts/check_floorplan.tcl: the placed database with every fourth row cut, checked as a final database, which must fall outside 52% +/- 1
source flow/config.tcl
read_db $build/place.odb
set index 0
foreach row [[ord::get_db_block] getRows] {
  if {[incr index] % 4 == 0} {
    odb::dbRow_destroy $row
  }
}
write_db $build/rows_cut.odb
