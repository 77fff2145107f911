# Scan insertion: every flop becomes its scan twin before the grid is built
source flow/config.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set twins {}
foreach {plain scan} $scan_swap {
  dict set twins $plain [[ord::get_db] findMaster $scan]
}

# Swap the flops
# The twin is a new instance of the same name, since odb swaps only masters
# with identical pins. SCD stays open until the chains are stitched after
# global placement.
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match $scan_flop_pattern $master_name] && $master_name ne "sg13g2_slgcp_1"} {
      lappend left_plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $left_plain]} {
  error "scan: flops without a scan twin: [join $left_plain {, }]"
}

# Clock gates open during shift
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr rewired
  }
}

# Ties left without a load by the rewiring
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

set file [open $reports/scan.txt w]
puts $file "flops swapped to scan twins: $swapped"
puts $file "clock gates: $gates, test enable moved to scan_en: $rewired"
close $file
puts [exec cat $reports/scan.txt]

global_connect
write_db $build/scan.odb
