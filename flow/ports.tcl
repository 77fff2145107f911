# Port buffers on the routed database, after the last ECO round
# Placement buffers every connected port at its pin (buffer_ports), but scan
# stitching (flow/stitch.tcl) connects each chain's scan_in port after that,
# straight to the chain's first flop. A hold cell or a repair buffer that a
# later stage puts on the net is the only thing between them, and K2's base
# kept scan_in[7] on u_regs.hold_settings[135]/SCD with none (runs/13). Each
# input port whose net reaches any cell but a buffer, a delay cell or an
# antenna diode gets an sg13g2_buf_2 at its pin, which takes over every load
# but the diodes. Only the nets that change are routed again.
#
# Environment:
#   RGS_PORTS_INPUT  stage to read (eco4 for the base, eco7 for the final revision)
#   RGS_PORTS_BREAK  1 for the bad-input run: put the loads of one port buffer
#                    back on its port in memory, check, and write nothing
source flow/config.tcl
read_corners
set ports_input $::env(RGS_PORTS_INPUT)
set break_run [expr {[info exists ::env(RGS_PORTS_BREAK)] && $::env(RGS_PORTS_BREAK) eq "1"}]
read_db $build/$ports_input.odb
set ::clock_tree_built 1
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
set_corner_rc
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Cells that may stand between a port and the logic
proc port_cell {master} {
  return [regexp {^sg13g2_(buf_\d+|dlygate\w+|antennanp)$} $master]
}

# Input ports whose net reaches logic with no buffer between
proc unbuffered_inputs {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![port_cell [[[$iterm getInst] getMaster] getName]]} {
        lappend found [$bterm getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        break
      }
    }
  }
  return $found
}

if {$break_run} {
  # Bad input: the first port buffer of this stage (or, on a database that
  # has none, the first input port buffer) hands its loads back to the port
  set victim NULL
  foreach inst [$block getInsts] {
    if {[string match port_buffer_* [$inst getName]]} {
      set victim $inst
      break
    }
  }
  if {$victim eq "NULL"} {
    error "ports: no port buffer of this stage in $ports_input to break"
  }
  set port_net [[$victim findITerm A] getNet]
  set load_net [[$victim findITerm X] getNet]
  foreach iterm [$load_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $victim
  set found [unbuffered_inputs $block]
  foreach {port pin} $found {
    puts "FAIL  port $port reaches $pin with no buffer"
  }
  if {![llength $found]} {
    puts "ports: the broken database passes the check"
    exit 1
  }
  puts "ports: [expr {[llength $found] / 2}] unbuffered input ports found on the broken database"
  exit 2
}

# Connections of every signal net, as in flow/eco.tcl
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}
set before [net_shapes $block]

# Buffers
# The buffer stands at the pin, on the core's edge row nearest it, like the
# scan_out buffers that stitching places.
remove_fillers
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
set added {}
set index 0
foreach {port pin} [unbuffered_inputs $block] {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set load_net [odb::dbNet_create $block port_buffer_${index}_net]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$index]
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    $iterm disconnect
    $iterm connect $load_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $load_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ports: $port reached $pin, now through port_buffer_$index"
  lappend added $buffer
  incr index
}
puts "ports: $index port buffers"

# Legalized with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

set changed 0
set after [net_shapes $block]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "ports: $changed nets to route again"

# Route, and antennas on the new wires, as in the ECO rounds
set_layer_adjustments
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/ports_congestion.rpt
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
set route_args [list -output_drc $reports/ports_drc.rpt -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas -report_file $reports/ports_antennas.txt] && $round < 5} {
  incr round
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/ports_antennas.txt]

set violations 0
if {[file exists $reports/ports_drc.rpt]} {
  set file [open $reports/ports_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}

# Every input port must now meet a buffer
set left [unbuffered_inputs $block]
set file [open $reports/ports_summary.txt w]
puts $file "port buffers $index"
puts $file "nets routed again $changed"
puts $file "router violations $violations"
puts $file "antenna rounds $round, nets still over the ratio $antenna_nets"
puts $file "input ports still unbuffered [expr {[llength $left] / 2}]"
close $file
puts [exec cat $reports/ports_summary.txt]
foreach {port pin} $left {
  puts "ports: $port still reaches $pin"
}
if {[llength $left]} {
  error "ports: [expr {[llength $left] / 2}] input ports still meet logic with no buffer"
}

check_placement -verbose
check_supplies ports
write_db $build/ports.odb
