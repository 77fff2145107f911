# Synthesis: hierarchical mapping for the per-unit count, then a flat netlist
yosys -import
source flow/config.tcl

set std_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

set include_args {}
foreach dir [split [string trim $::env(RGS_RTL_INCLUDES)]] {
  lappend include_args -I $dir
}
read_slang --top $design --keep-hierarchy --compat=vcs --ignore-assertions {*}$include_args {*}[split [string trim $::env(RGS_RTL_FILES)]]
hierarchy -check -top $design

synth -top $design -noabc
opt_clean -purge

# Keep flop names for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

dfflibmap -liberty $std_lib {*}$dont_use_args
opt

# Delay-oriented mapping without ABC's own buffering and sizing, which added
# 0.22 mm2 here. Placement repair buffers and sizes with real wires instead.
set abc_constraints $build/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
set abc_script "+strash;dch;map,-B,0.9;topo"
abc -script $abc_script -liberty $std_lib {*}$dont_use_args -constr $abc_constraints -D [expr {int($clock_core_period * 1000)}]

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# No latch may come out of the RTL
select -assert-none {t:$_DLATCH*} {t:sg13g2_dl*}

tee -o $reports/synth_hierarchy.txt stat -liberty $std_lib

# Public names before flattening, so that every cell keeps its unit's prefix
yosys rename -enumerate -pattern cell_% t:*
flatten
opt_clean -purge


# Cells per top-level unit
proc unit_of {name} {
  set dot [string first . $name]
  if {$dot <= 0} {
    return "(top)"
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

proc count_units {pattern} {
  set counts {}
  foreach line [split [tee -q -s result.string select -list $pattern] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    dict incr counts [unit_of [string range $line [string first / $line]+1 end]]
  }
  return $counts
}

set units [count_units "$design/t:*"]
set buffers [count_units "$design/t:sg13g2_buf_*"]
dict for {unit count} [count_units "$design/t:sg13g2_tie*"] {
  dict incr buffers $unit $count
}
set file [open $reports/synth_units.txt w]
puts $file [format "%-16s %8s %8s %8s" unit cells buffers logic]
set total 0
set total_buffers 0
foreach unit [lsort -dictionary [dict keys $units]] {
  set count [dict get $units $unit]
  set buffered [expr {[dict exists $buffers $unit] ? [dict get $buffers $unit] : 0}]
  puts $file [format "%-16s %8d %8d %8d" $unit $count $buffered [expr {$count - $buffered}]]
  incr total $count
  incr total_buffers $buffered
}
puts $file [format "%-16s %8d %8d %8d" total $total $total_buffers [expr {$total - $total_buffers}]]
close $file
log [exec cat $reports/synth_units.txt]

tee -o $reports/synth_stat.txt stat -liberty $std_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
