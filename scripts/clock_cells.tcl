# Cells of the clock network by kind: every cell that drives a clock net,
# the registers and blocks aside.
source [file dirname [info script]]/../flow/open.tcl
set block [ord::get_db_block]

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      regexp {^([A-Z]+)} $name -> kind
      dict incr counts $kind
      break
    }
  }
}

set out [open $::env(REPORT) w]
set total 0
foreach kind [lsort [dict keys $counts]] {
  puts $out [format "%-8s %6d" $kind [dict get $counts $kind]]
  incr total [dict get $counts $kind]
}
puts $out [format "%-8s %6d" total $total]
close $out
