# Bad input for scripts/scan_shift.py: chain 3 of a database cut open at its middle flop, written as a netlist
set database [expr {[info exists ::env(RGS_SCAN_DB)] ? $::env(RGS_SCAN_DB) : "build/rgs/final.odb"}]
set netlist [expr {[info exists ::env(RGS_SCAN_BROKEN)] ? $::env(RGS_SCAN_BROKEN) : "build/rgs/scan_broken_chain.v"}]
read_db $database
set block [ord::get_db_block]

# Chain 3 from scan_out back to scan_in
# Every net has one driver, so the walk back needs no search. Buffers on the
# chain are passed through their A input.
set flops {}
set net [[$block findBTerm {scan_out[3]}] getNet]
while {$net ne "NULL"} {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    break
  }
  set scan_input [$driver findITerm SCD]
  if {$scan_input ne "NULL"} {
    lappend flops $driver
    set net [$scan_input getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {[llength $flops] < 3} {
  error "break_chain: chain 3 has [llength $flops] flops"
}

# Cut
set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SCD] disconnect
puts "break_chain: SCD of [$victim getName] left open, flop [expr {[llength $flops] - [llength $flops] / 2}] of [llength $flops] on chain 3"

write_verilog $netlist
