# Floorplan: outline, rows, tracks, macros and pins
source flow/config.tcl
read_physical
read_corners
read_verilog $build/synth.v
link_design $design
read_constraints constraints/rgs_func.sdc

# Buffers from ABC go, repair puts back what the layout needs
remove_buffers

# Outline
# The die is exactly 3:2, 5,310 sites wide, and the core keeps a 15 um
# margin for pins and grid. The size comes from the routed base's cell area
# at 52% (Floorplan, Outline and rows). Rows are 3.78 um, so 441 rows give a
# core 1,666.98 um tall.
set die_width 2548.80
set die_height 1699.20
set core_left 15.36
set core_bottom 15.12
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$core_bottom + 441 * 3.78}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Macros
set block [ord::get_db_block]
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "floorplan: no instance of $master_name"
  }
  return $found
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set bank_width 784.48
set bank_height 118.78
set staging_height 118.78
set coefficient_height 64.36

# Bank column
# Bank j of tile buffer 1 stands upright above channel j and bank j of tile
# buffer 0 is mirrored below it, so both face the channel. Pairs meet back to
# back, and lane 0 is at the top.
set channel_height 90.72
set back_gap 11.34
set east_strip 540.0
set column_left [expr {$core_right - $east_strip - $bank_width}]
set column_height [expr {8 * $bank_height + 4 * $channel_height + 3 * $back_gap}]
set column_top [expr {$core_top - ($core_top - $core_bottom - $column_height) / 2}]
set pair_pitch [expr {2 * $bank_height + $channel_height + $back_gap}]
foreach inst [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] {
  if {![regexp {u_merge\D*(\d+)\D*u_bank\D*(\d+)} [$inst getName] -> lane buffer]} {
    error "floorplan: no lane and buffer in [$inst getName]"
  }
  set pair_top [expr {$column_top - $lane * $pair_pitch}]
  if {$buffer == 1} {
    place $inst $column_left [expr {$pair_top - $bank_height}] R0
  } else {
    place $inst $column_left [expr {$pair_top - 2 * $bank_height - $channel_height}] MX
  }
}

# Staging SRAMs
# They face each other across the ingest channel at mid-height, on the west
# edge under the histogram pins.
set ingest_height 90.72
set middle [expr {($core_bottom + $core_top) / 2}]
foreach inst [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist] {
  regexp {u_sram\D*(\d+)} [$inst getName] -> index
  if {$index == 0} {
    place $inst $core_left [expr {$middle + $ingest_height / 2}] R0
  } else {
    place $inst $core_left [expr {$middle - $ingest_height / 2 - $staging_height}] MX
  }
}

# Coefficient SRAMs
# Even gates on the north edge and odd gates on the south edge, both facing
# the lanes.
foreach inst [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist] {
  regexp {u_sram\D*(\d+)} [$inst getName] -> index
  if {$index == 0} {
    place $inst $core_left [expr {$core_top - $coefficient_height}] R0
  } else {
    place $inst $core_left $core_bottom MX
  }
}

# Rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Each side's pins are placed in order at a fixed pitch, centred on the logic
# that they serve. Signals stay on Metal2 and Metal3.
proc place_side {side names centre pitch} {
  set start [expr {$centre - ($pitch * ([llength $names] - 1)) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $along] -pin_size {1.2 0.3} -force_to_die_boundary -placed_status }
      east  { place_pin -pin_name $name -layer Metal3 -location [list $::die_width $along] -pin_size {1.2 0.3} -force_to_die_boundary -placed_status }
      north { place_pin -pin_name $name -layer Metal2 -location [list $along $::die_height] -pin_size {0.3 1.2} -force_to_die_boundary -placed_status }
      south { place_pin -pin_name $name -layer Metal2 -location [list $along 0] -pin_size {0.3 1.2} -force_to_die_boundary -placed_status }
    }
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat [bus hist_data 0 23] hist_valid hist_last clk_core core_rst_n hist_ready [bus hist_data 24 47]]
place_side west $west_pins $middle 4.2

set east_pins [concat [bus ret_data 0 31] ret_valid ret_last ret_ready [bus ret_data 32 63]]
place_side east $east_pins $middle 4.2

# The APB slave sits between the north coefficient SRAM and the bank column
set apb_centre [expr {($core_left + $bank_width + $column_left) / 2}]
set north_pins [concat [bus apb_paddr 0 11] apb_psel apb_penable apb_pwrite [bus apb_pstrb 0 3] [bus apb_pprot 0 2] \
  [bus apb_pwdata 0 31] pclk presetn [bus apb_prdata 0 31] apb_pready apb_pslverr]
place_side north $north_pins $apb_centre 2.4

set core_width [expr {$core_right - $core_left}]
for {set chain 0} {$chain < 8} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $core_width / 8}]
  place_side south [list "scan_in\[$chain\]" "scan_out\[$chain\]"] $x 4.8
}
place_side south {test_mode scan_en} [expr {$core_left + $core_width / 2}] 4.8

# Supplies
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Every port must have a place
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Checks
check_constraints floorplan

write_db $build/floorplan.odb
