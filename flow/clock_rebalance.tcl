# The clock balance of the clock tree stage is read on global routes.  After
# detailed routing the strip trees came out 35 to 50 ps earlier than there
# and the engines' pins on time, so each column's strip is brought once more
# to the latest of the engines' registers, on the extracted wires, by cells
# of one kind ahead of its chain.  Each cell's delay is read from a cell of
# that kind already in a strip chain.
source [file dirname [info script]]/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insertion [list [view_insertion SS] [view_insertion FF]]

# taps, strip roots and engines, as the clock tree stage left them
set columns [dict create]
foreach inst [$block getInsts] {
  if {![string match engine_clock_driver_* [$inst getName]]} {
    continue
  }
  set tap [[$inst findITerm A] getNet]
  set driven [[$inst findITerm Y] getNet]
  set pins {}
  foreach iterm [$driven getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_buffer [$iterm getInst]
      foreach sink [[[$pin_buffer findITerm Y] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend pins $sink
        }
      }
    }
  }
  dict lappend columns [$tap getName] {*}$pins
}

set engine_registers {}
dict for {tap_name pins} $columns {
  foreach iterm $pins {
    set pin [sta_pin $iterm]
    while {![[[$iterm getInst] getMaster] isBlock]} {
      # delay cells before the engine: follow the chain to the block
      set out [[[$iterm getInst] findITerm Y] getNet]
      foreach sink [$out getITerms] {
        if {[$sink isInputSignal]} {
          set iterm $sink
        }
      }
      set pin [sta_pin $iterm]
    }
    lappend engine_registers [list [expr {[slow_arrival $pin] + [lindex $insertion 0]}] \
      [expr {[fast_arrival $pin] + [lindex $insertion 1]}]]
  }
}
set target [list [tcl::mathfunc::max {*}[lmap arrival $engine_registers {lindex $arrival 0}]] \
  [tcl::mathfunc::max {*}[lmap arrival $engine_registers {lindex $arrival 1}]]]
puts [format "clock rebalance: engines' registers up to %.1f ps (SS), %.1f ps (FF)" {*}$target]

# delay of one strip cell in place: from its input to the next cell's input
set kind $strip_rebalance_kind
set delay {}
foreach inst [$block getInsts] {
  if {[string match strip_clock_delay* [$inst getName]] && [[$inst getMaster] getName] eq $kind} {
    set input [sta_pin [$inst findITerm A]]
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set next [sta_pin $sink]
      }
    }
    set delay [list [expr {[slow_arrival $next] - [slow_arrival $input]}] \
      [expr {[fast_arrival $next] - [fast_arrival $input]}]]
    break
  }
}
if {$delay eq ""} {
  error "clock rebalance: no $kind in the strip chains to read a delay from"
}
puts [format "clock rebalance: %s takes %.1f ps (SS), %.1f ps (FF) in a strip chain" $kind {*}$delay]

set rebalance_cells 0
dict for {tap_name pins} $columns {
  set tap [$block findNet $tap_name]
  set registers [register_clock_pins $tap]
  set now [mean_arrivals $registers]
  set count [expr {max(0, int(round(([lindex $target 0] - [lindex $now 0]) / [lindex $delay 0])))}]
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal] || [string match engine_clock_driver* [[$iterm getInst] getName]]} {
      continue
    }
    # the chain's first cell is held by dont_touch, which bars a new cell
    # before it
    set root [$iterm getInst]
    set held [$root isDoNotTouch]
    $root setDoNotTouch 0
    set box [$root getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_chain [list $kind] [list $count] [list [sta_pin $iterm]] $location strip_clock_rebalance
    $root setDoNotTouch $held
    incr rebalance_cells $count
  }
  puts [format "clock rebalance: strip below %s at %.1f ps (SS), %.1f ps (FF), %d cells ahead" \
    $tap_name {*}$now $count]
}
puts "clock rebalance: $rebalance_cells cells"
foreach inst [$block getInsts] {
  if {[string match strip_clock_rebalance* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
