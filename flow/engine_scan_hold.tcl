# The engine's timing view times hold at its scan inputs against one clock
# arrival, while flat timing takes the late derate on the engine's own tree
# and the early one on the top's port reference, and read these paths 30 ps
# worse than the view.  Each top path into an engine scan input is therefore
# padded by the spread of the view's clock tree paths at FF with the 5%
# derates, on top of what hold repair gives it.
source [file dirname [info script]]/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [view_clock_tree_paths FF] shortest longest
set spread [expr {1.05 * $longest - 0.95 * $shortest}]

set padded 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # A buffer drives the way to the pin, which for a north-row engine is
    # 158 um of M7, and the delay cells go ahead of it.
    set pin [sta_pin $iterm]
    set start [fast_arrival $pin]
    set box [$iterm getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 2.0}]]
    set driver [insert_buffer -buffer_cell $engine_scan_drive_cell -load_pins [list $pin] -location $location \
      -buffer_name engine_scan_drive -net_name engine_scan_drive]
    set input [get_pins [string map {\\ {}} [$driver getName]]/A]
    while {[fast_arrival $pin] - $start < $spread} {
      set cell [insert_buffer -buffer_cell $engine_scan_hold_cell -load_pins [list $input] -location $location \
        -buffer_name engine_scan_hold -net_name engine_scan_hold]
      set input [get_pins [string map {\\ {}} [$cell getName]]/A]
      incr padded
    }
  }
}
puts [format "engine scan hold: %d %s cells cover %.1f ps at FF before the engines' scan inputs, each behind a %s" \
  $padded $engine_scan_hold_cell $spread $engine_scan_drive_cell]
