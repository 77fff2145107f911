# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids on Metal5
source flow/config.tcl
read_db $build/scan.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the top
# level. Metal5 straps between the rows blocked the rails' via stacks to
# TopMetal1 (PDN-0179), so Metal5 carries supply only over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs block Metal1 to Metal4 and bring their supplies up on Metal4, so
# Metal5 straps cross every supply pin. A pitch of 20 um puts at least one
# VDD and one VSS strap over each of the periphery (39 um) and array (73 um)
# halves.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Checks
# No supply wire may use TopMetal2
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        error "pdn: $net has a wire on TopMetal2"
      }
    }
  }
}
check_supplies pdn

write_db $build/pdn.odb
