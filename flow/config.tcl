# Kit, libraries and checkpoints for every stage

set design rgs
set build [expr {[info exists ::env(RGS_BUILD)] ? $::env(RGS_BUILD) : "build/rgs"}]
set reports $build/reports
file mkdir $reports

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lef $platform/lef/sg13g2_stdcell.lef
file mkdir $build/kit

# Technology LEF
# The kit's Via2 to Via4 give the lower metal 0.01 um either side of the
# cut (0.21 um pads), 5 nm wider than a minimum wire, though V2.c asks only
# 0.005 um. Where such a pad sat 20 nm above a Via1 pad on a jogged wire,
# the two 5 nm steps made an M2.b corner spacing of 0.2099 um, which the
# router's rules can't see. A run-time copy draws those sides at the wire's
# 0.20 um and renames each via it changes (suffix _n), so that a reader
# given the kit's LEF fails on the names instead of drawing wide pads.
proc narrow_via_pads {original copy} {
  set file [open $original]
  set lines [split [read $file] "\n"]
  close $file
  set result {}
  set via ""
  set changed 0
  foreach line $lines {
    if {$via eq "" && [regexp {^\s*Via\s+(Via[234]_\S+)\s+DEFAULT} $line -> via]} {
      set lower "Metal[string index $via 3]"
      set layer ""
      set block [list $line]
      set narrowed 0
      continue
    }
    if {$via eq ""} {
      lappend result $line
      continue
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$layer eq $lower && [regexp {^(\s*RECT\s+)(.*);\s*$} $line -> head numbers]} {
      set values {}
      foreach value $numbers {
        if {abs(abs($value) - 0.105) < 1e-9} {
          set value [expr {$value < 0 ? -0.1 : 0.1}]
          incr narrowed
        }
        lappend values $value
      }
      set line "$head[join $values " "] ;"
    }
    lappend block $line
    if {[regexp "^\\s*END\\s+$via\\s*$" $line]} {
      if {$narrowed} {
        set block [lreplace $block 0 0 [regsub $via [lindex $block 0] ${via}_n]]
        set block [lreplace $block end end [regsub $via [lindex $block end] ${via}_n]]
        incr changed
      }
      set result [concat $result $block]
      set via ""
    }
  }
  if {!$changed} {
    error "narrow_via_pads: no via changed in $original"
  }
  set file [open $copy w]
  puts -nonewline $file [join $result "\n"]
  close $file
}
set tech_lef $build/kit/sg13g2_tech.lef
narrow_via_pads $platform/lef/sg13g2_tech.lef $tech_lef

set macro_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

# SRAM views
# The platform's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
# library whose unit is 1 pF, which stops repair (RSZ-0169). Its load tables
# end at 0.064 pF, so the flow reads a run-time copy with that limit.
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
# The final database must stand at 52% within one point (Floorplan, Outline
# and rows); the placed one is only reported.
set macro_halo 5.0
set utilization_target 52.0
set utilization_tolerance 1.0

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
  set_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
}

proc set_cut_resistances {} {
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
}


# Corner parasitics
# The sign-off extracts once and scales every capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, resistance unchanged. The flow does
# the same to its own extraction (a copy of the SPEF with C_UNIT scaled), and
# to the estimates of placement and global route.
set corner_cap_scale {slow 1.12 fast 0.88}

proc write_corner_spefs {spef} {
  set root [file rootname $spef]
  foreach {corner scale} $::corner_cap_scale {
    set input [open $spef]
    set output [open ${root}_$corner.spef w]
    fconfigure $input -translation binary -buffersize 4000000
    fconfigure $output -translation binary -buffersize 4000000
    set header 1
    while {[gets $input line] >= 0} {
      if {$header && [regexp {^\*C_UNIT\s+1\s+PF} $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $output $line
    }
    close $input
    close $output
    if {$header} {
      error "write_corner_spefs: no C_UNIT line of 1 PF in $spef"
    }
  }
}

proc read_corner_spefs {spef} {
  set root [file rootname $spef]
  foreach {corner scale} $::corner_cap_scale {
    read_spef -corner $corner ${root}_$corner.spef
  }
}

# Estimates
# The platform's layer values gave Metal2 and Metal3 2.54 and 1.54 ohm per
# um, but the kit's extraction of our routed clock nets gives 0.44 ohm per
# um on every layer from Metal2 to Metal5, and 0.14 to 0.19 fF per um with
# coupling (runs/10). The values below are fitted to that extraction. Clock
# wires estimated from placement take 0.7 ohm and 0.19 fF per um, which
# counts the leaves' vias. Resistance is in kohm and capacitance in pF per um,
# and every capacitance is scaled for its corner.
set estimate_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 4.4E-04 1.44E-04
  Metal3 4.4E-04 1.89E-04
  Metal4 4.4E-04 1.46E-04
  Metal5 4.4E-04 1.91E-04
}
set estimate_signal_rc {4.4E-04 1.65E-04}
set estimate_clock_rc {7.0E-04 1.9E-04}
set estimate_vias {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# One corner's estimate values; with no corner named they apply to the only
# corner of a session that loads one
proc set_estimate_rc {corner scale} {
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {layer resistance capacitance} $::estimate_layers {
    set_layer_rc {*}$option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  lassign $::estimate_signal_rc resistance capacitance
  set_wire_rc {*}$option -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  lassign $::estimate_clock_rc resistance capacitance
  set_wire_rc {*}$option -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  foreach {via ohms} $::estimate_vias {
    set_layer_rc {*}$option -via $via -resistance [expr {$ohms / 1000.0}]
  }
}

proc set_corner_rc {} {
  source $::platform/setRC.tcl
  foreach {corner scale} $::corner_cap_scale {
    set_estimate_rc $corner $scale
  }
}

# Global-route layer adjustments
# Metal2 and Metal4 are the only vertical layers, and the peak engine's strip
# needs most of both. With 0.65 on Metal2 the router sent nets from the strip
# round the bank column (a 341 um net took 2.7 mm of guides) and the slow
# corner lost 4.8 ns. 0.25 on Metal2 and Metal3 and 0.1 above left 1.5 ns of
# that, on shorter paths that repair can mend.
proc set_layer_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
}

# Clock nets over the fanout limit or spread apart
# The tree builder gives a gated clock with 16 sinks a single buffer, and a
# small gated clock whose sinks lie at both ends of the die a single leaf net
# 1.4 mm long (222 ps of slew at its far sinks). The loads of such a net are
# grouped by place, at most 8 within 150 um, and each group gets its own
# sg13g2_buf_8 at its centre, so every load of the net gets the same extra
# stage. A net is split when its driver has more than 8 loads of any kind,
# or when all its loads are sinks (registers, gates, SRAMs) and lie apart.
# Antenna diodes are not loads here: they counted in the final revision's
# first ECO round and put a stage more on 12 of the tree's leaves. The
# trunk's nets (Floorplan, Clocking) are left as they were planned.
proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Centre of a set of pins
proc pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clock_sink_groups {loads} {
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $y $x $iterm]
  }
  set groups {}
  set group {}
  set group_x 0
  set group_y 0
  foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry y x iterm
    if {[llength $group] && ([llength $group] == 8 || abs($x - $group_x) + abs($y - $group_y) > 150000)} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} {
      set group_x $x
      set group_y $y
    }
    lappend group $iterm
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}

proc split_clock_nets {block tag} {
  set split {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    set driver [clock_net_driver $net]
    if {$driver eq "NULL"} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $driver_master] && $driver_master ne "sg13g2_slgcp_1"} continue
    if {[string match clktrunk_* [[$driver getInst] getName]]} continue
    set loads {}
    set sinks_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_master [[[$iterm getInst] getMaster] getName]
      if {$load_master eq "sg13g2_antennanp"} continue
      if {[string match sg13g2_buf_* $load_master]} {
        set sinks_only 0
      }
      lappend loads $iterm
    }
    if {![llength $loads] || (!$sinks_only && [llength $loads] <= 8)} continue
    set groups [clock_sink_groups $loads]
    if {[llength $groups] > 1} {
      lappend split $net $groups
    }
  }

  # The buffers are made in the database directly, because insert_buffer
  # stops (SIGFPE in the legalizer) before the session has legalized anything.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set index 0
  foreach {net groups} $split {
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set group_net [odb::dbNet_create $block clknet_${tag}_split_$index]
      $group_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_${tag}_split_$index]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "$tag: clock net [$net getName] split into [llength $groups] groups"
  }
  return [expr {[llength $split] / 2}]
}
