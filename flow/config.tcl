# Kit, libraries and checkpoints for every stage

set design rgs
set build [expr {[info exists ::env(RGS_BUILD)] ? $::env(RGS_BUILD) : "build/rgs"}]
set reports $build/reports
file mkdir $reports

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef

set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# SRAM views
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
# library whose unit is 1 pF, which stops repair (RSZ-0169). Its load tables
# end at 0.064 pF, so the flow reads a run-time copy with that limit.
file mkdir $build/kit
proc sram_view {master corner} {
  set original $::platform/lib/${master}_$corner.lib
  set copy $::build/kit/${master}_$corner.lib
  set file [open $original]
  set text [read $file]
  close $file
  if {![regsub -all {max_capacitance(\s*):(\s*)"6.4e-14"} $text {max_capacitance\1:\2"0.064"} text]} {
    return $original
  }
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Corners
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend slow_libs [sram_view $master slow_1p08V_125C]
  lappend fast_libs [sram_view $master fast_1p32V_m55C]
}

# Cells kept out of repair
# Clock gates come from the RTL only, and the delay cells are left for hold
# repair after the clock tree.
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_dlygate*
}

# Synthesis also leaves the scan twins to the scan stage and never maps to
# the pads, which ABC would take for buffers if their Liberty were read
set synth_dont_use [concat $dont_use_cells sg13g2_sdfrbp* sg13g2_IOPad*]

# Routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

set clock_core_period 7.407

# Scan
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core pclk}
set scan_flop_pattern {sg13g2_sdfrbp*}
set scan_swap {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Floorplan figures that the check also holds the layout to
set macro_halo 5.0
set utilization_max 60.0
set utilization_low 45.0

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef $::platform/lef/$master.lef
  }
}

proc read_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# Constraints are read with every get_* command made strict, so that a
# pattern that matches nothing stops the stage instead of leaving a warning.
proc read_constraints {args} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {"-quiet" ni $args && [llength $found] == 0} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {
    foreach file $args {
      read_sdc $file
    }
  } message]
  foreach command $commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints: $message"
  }
}

# Standard cell area (scan, tree and repair included, no fill) and row area in um2
proc cell_and_row_area {block} {
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [expr {$cell_area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
  }
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] / 1000.0 * [$box dy] / 1000.0}]
  }
  return [list $cell_area $row_area]
}

# Unconstrained endpoints and clockless registers stop the stage
proc check_constraints {stage} {
  tee -variable found -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set file [open $::reports/$stage.check_setup.txt w]
  puts $file $found
  close $file
  if {[string trim $found] ne ""} {
    puts $found
    error "$stage: check_setup is not clean, see $::reports/$stage.check_setup.txt"
  }
}

# Every supply pin on its net, and both grids joined up
proc check_supplies {stage} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "$stage: [llength $loose] supply pins off VDD and VSS, such as [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::reports/$stage.$net.grid.txt} message]} {
      error "$stage: $net is not connected ($message)"
    }
  }
}

# Parasitics of a routed database
# The kit's OpenRCX rules, with each cut at the technology LEF's resistance.
# setRC.tcl's via values (2 ohm) are for estimates and can reach the
# database, so they are put back before extraction.
proc extract_routed {} {
  set file [open $::tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  close $file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
}

