source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set request $stage_dir/pin_request.txt
set channel [open $request w]
puts $channel "die $die_size"

# tracks of the pin layers, across each layer's direction
foreach entry $pin_plan {
  set layer [$tech findLayer [lindex $entry 1]]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  puts $channel "track [$layer getName] [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]"
}

# ports, supplies aside
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    puts $channel "port [$bterm getName]"
  }
}

# windows along an edge that stay free of pins, for the straps above
if {[info exists pin_keepout]} {
  foreach entry $pin_keepout {
    puts $channel "keepout [join $entry]"
  }
}

foreach entry $pin_plan {
  lassign $entry edge layer pitch center patterns
  puts $channel "edge $edge $layer $pitch $center [join $patterns]"
}
close $channel

exec python3 [file dirname [info script]]/pins.py $request $stage_dir/pins.tcl
source $stage_dir/pins.tcl

save_stage
