# Detailed route: fill, routing, antenna repair on the routed wires
source flow/config.tcl
read_corners
read_db $build/grt.odb
set ::clock_tree_built 1
read_constraints constraints/rgs_func.sdc constraints/rgs_scan.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Fill
# Filler goes in before routing so the router sees the finished rows. The
# kit's decap cells are left out because they break Metal1 rules next to
# some routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Route
set_routing_layers -signal $signal_layers -clock $signal_layers
set route_args [list -output_drc $reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the routed wires
# Filler comes out for the diodes, and the router runs again after each
# round. Five rounds at most.
set round 0
while {[check_antennas -report_file $reports/route_antennas.txt] && $round < 5} {
  incr round
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]

# Summary
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $file
}
set file [open $reports/route_summary.txt w]
puts $file "router violations $violations"
puts $file "antenna rounds $round, nets still over the ratio $antenna_nets"
close $file
puts [exec cat $reports/route_summary.txt]

check_placement -verbose
check_supplies route

write_db $build/route.odb
