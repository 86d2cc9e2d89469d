# The engines' clock pins join the taps after the tree, each through a driver
# of its own and the delay cells derived here, so that each engine's
# registers meet the strip's registers at both corners.  Then pclk is
# brought to the register block's clk registers in the same way.  The late
# arrival is read at SS and the early one at FF, the corners of setup and
# hold, and every count and kind is logged with the need it meets.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The balance is read on global routes, since the trunk's long M6 wires came
# out 40 ps slower after routing than the placement estimate had them.
proc update_wires {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

source [file dirname [info script]]/clock_procs.tcl

# Delay of one cell of each kind as a link of a chain, measured in place
# between two such cells before the given pins, which are then taken out.
proc cell_delays {kinds pins location} {
  set delays {}
  set reference [lindex $pins 0]
  foreach kind $kinds {
    set last [insert_buffer -buffer_cell $kind -load_pins $pins -location $location \
      -buffer_name clock_probe -net_name clock_probe]
    set last_input [get_pins [string map {\\ {}} [$last getName]]/A]
    set first [insert_buffer -buffer_cell $kind -load_pins [list $last_input] -location $location \
      -buffer_name clock_probe -net_name clock_probe]
    set first_input [get_pins [string map {\\ {}} [$first getName]]/A]
    update_wires
    dict set delays $kind [list [expr {[slow_arrival $last_input] - [slow_arrival $first_input]}] \
      [expr {[fast_arrival $last_input] - [fast_arrival $first_input]}]]
    remove_buffers [list $first $last]
  }
  update_wires
  return $delays
}

# The counts of the kinds whose delays come closest to the need at both
# corners.  Kinds that slow down more at SS than the need does are mixed
# with kinds that slow down less.
proc delay_counts {need delays most} {
  set best {}
  set best_error 1e9
  set kinds [dict keys $delays]
  set counts [lrepeat [llength $kinds] 0]
  while 1 {
    set error 0.0
    foreach corner {0 1} {
      set sum 0.0
      foreach kind $kinds count $counts {
        set sum [expr {$sum + $count * [lindex [dict get $delays $kind] $corner]}]
      }
      set error [expr {max($error, abs([lindex $need $corner] - $sum))}]
    }
    if {$error < $best_error - 0.01} {
      set best_error $error
      set best $counts
    }
    # next count vector with a total of at most most
    set position 0
    while {$position < [llength $counts]} {
      lset counts $position [expr {[lindex $counts $position] + 1}]
      if {[tcl::mathop::+ {*}$counts] <= $most} {
        break
      }
      lset counts $position 0
      incr position
    }
    if {$position == [llength $counts]} {
      break
    }
  }
  return [list $best $best_error]
}

# Delay cells before the pins until the measured arrival comes within the
# tolerance of the target at SS, since a chain loads its cells differently
# from the probes: cells are added while it is short and taken out while it
# is long by more than half a cell.  Returns the cell count.
proc balance_chain {pins location delays target measure name} {
  set kinds [dict keys $delays]
  set cells {}
  for {set step 0} {$step < 8} {incr step} {
    set now [{*}$measure]
    set need [list [expr {[lindex $target 0] - [lindex $now 0]}] [expr {[lindex $target 1] - [lindex $now 1]}]]
    if {[lindex $need 0] >= $::clock_balance_tolerance} {
      lassign [delay_counts $need $delays $::clock_delay_most] counts error
      puts [format "clock balance: %s needs %.1f ps (SS) and %.1f ps (FF), adds %s, within %.1f ps" \
        $name {*}$need $counts $error]
      if {[tcl::mathop::+ {*}$counts] == 0} {
        break
      }
      set input $pins
      if {[llength $cells] > 0} {
        set input [list [get_pins [string map {\\ {}} [[lindex $cells end 0] getName]]/A]]
      }
      lappend cells {*}[insert_chain $kinds $counts $input $location $name]
      update_wires
      continue
    }
    set over [expr {-[lindex $need 0]}]
    set index [llength $cells]
    while {[incr index -1] >= 0} {
      if {$over > [lindex [dict get $delays [lindex $cells $index 1]] 0] / 2.0} {
        break
      }
    }
    if {$index < 0} {
      break
    }
    puts [format "clock balance: %s is %.1f ps over at SS, one %s comes out" $name $over [lindex $cells $index 1]]
    remove_buffers [list [lindex $cells $index 0]]
    set cells [lreplace $cells $index $index]
    update_wires
  }
  set total [lmap kind $kinds {llength [lsearch -all -index 1 $cells $kind]}]
  set now [{*}$measure]
  puts [format "clock balance: %s gets %s of %s, now %.1f ps (SS) and %.1f ps (FF) against %.1f and %.1f" \
    $name $total $kinds {*}$now {*}$target]
  return [llength $cells]
}

# engine drivers at the taps
set engine_driver [[ord::get_db] findMaster $engine_clock_driver]
set engine_index 0
set engines {}
foreach entry $engine_clock_pins {
  lassign $entry iterm column
  lassign [lindex $tap_points $column] x y
  set driver [odb::dbInst_create $block $engine_driver engine_clock_driver_$engine_index]
  set net [odb::dbNet_create $block engine_clock_$engine_index]
  $net setSigType CLOCK
  [$driver findITerm A] connect [lindex $taps $column]
  [$driver findITerm Y] connect $net
  $iterm connect $net
  $driver setLocation [expr {$x - [[$driver getBBox] getDX] / 2}] $y
  $driver setPlacementStatus PLACED
  assign_ndr -ndr clock_trunk -net [$net getName]

  # A second cell below every pin drives the way up to it, so that no delay
  # cell of the chain before it ever drives the 158 um of M7 to a north-row
  # pin.  The channels hold no cells, so it stands at the top of the strip.
  set box [$iterm getBBox]
  set pin_buffer [insert_buffer -buffer_cell $engine_clock_driver -load_pins [list [sta_pin $iterm]] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 2.0}]] \
    -buffer_name engine_clock_pin -net_name engine_clock_pin]
  lappend engines [list $iterm $column $driver $pin_buffer]
  incr engine_index
}
set_propagated_clock [all_clocks]
global_route -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental

set insertion [list [view_insertion SS] [view_insertion FF]]
puts [format "clock balance: engine insertion from its views %.1f ps at SS, %.1f ps at FF" {*}$insertion]

# Every column's strip and every engine is brought to the latest of them.
# The tree builder balances each tap's tree alone, so the columns differ too.
proc strip_arrivals {} {
  set arrivals {}
  foreach tap $::taps {
    lappend arrivals [mean_arrivals [register_clock_pins $tap]]
  }
  return $arrivals
}

proc engine_arrivals {} {
  set arrivals {}
  foreach entry $::engines {
    set pin [sta_pin [lindex $entry 0]]
    lappend arrivals [list [expr {[slow_arrival $pin] + [lindex $::insertion 0]}] \
      [expr {[fast_arrival $pin] + [lindex $::insertion 1]}]]
  }
  return $arrivals
}

foreach tap $taps {
  set pin [sta_pin [lindex [$tap getITerms] 0]]
  puts [format "clock balance: tap %s at %.1f ps (SS), %.1f ps (FF)" [$tap getName] [slow_arrival $pin] [fast_arrival $pin]]
}
foreach entry $engines {
  set pin [sta_pin [lindex $entry 0]]
  puts [format "clock balance: pin of %s at %.1f ps (SS), %.1f ps (FF)" [[[lindex $entry 0] getInst] getName] \
    [slow_arrival $pin] [fast_arrival $pin]]
}
set strip [strip_arrivals]
set engine_registers [engine_arrivals]
set target {0.0 0.0}
foreach arrival [concat $strip $engine_registers] {
  foreach corner {0 1} {
    lset target $corner [expr {max([lindex $target $corner], [lindex $arrival $corner])}]
  }
}
foreach tap $taps arrival $strip {
  puts [format "clock balance: strip below %s at %.1f ps (SS), %.1f ps (FF)" [$tap getName] {*}$arrival]
}
foreach entry $engines arrival $engine_registers {
  puts [format "clock balance: registers of %s at %.1f ps (SS), %.1f ps (FF)" \
    [[[lindex $entry 0] getInst] getName] {*}$arrival]
}
puts [format "clock balance: target %.1f ps (SS), %.1f ps (FF)" {*}$target]

# strip delay cells, before the root of each tap's tree
set roots {}
foreach tap $taps {
  set column_roots {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && ![string match engine_clock_driver* [[$iterm getInst] getName]]} {
      lappend column_roots $iterm
    }
  }
  lappend roots $column_roots
}
set box [[lindex $roots 0 0] getBBox]
set delays [cell_delays $strip_delay_kinds [list [sta_pin [lindex $roots 0 0]]] \
  [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
dict for {kind delay} $delays {
  puts [format "clock balance: %s adds %.1f ps at SS, %.1f ps at FF in the strip" $kind {*}$delay]
}
set delay_cells 0
foreach tap $taps column_roots $roots {
  foreach root $column_roots {
    set box [[$root getInst] getBBox]
    incr delay_cells [balance_chain [list [sta_pin $root]] \
      [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] $delays \
      $target [list mean_arrivals [register_clock_pins $tap]] strip_clock_delay]
  }
}

# engine delay cells, before each pin
proc engine_registers {pin} {
  return [list [expr {[slow_arrival $pin] + [lindex $::insertion 0]}] [expr {[fast_arrival $pin] + [lindex $::insertion 1]}]]
}
proc pin_buffer_input {entry} {
  return [get_pins [string map {\\ {}} [[lindex $entry 3] getName]]/A]
}
set iterm [lindex $engines 0 0]
set box [$iterm getBBox]
set delays [cell_delays $engine_delay_kinds [list [pin_buffer_input [lindex $engines 0]]] \
  [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 2.0}]]]
dict for {kind delay} $delays {
  puts [format "clock balance: %s adds %.1f ps at SS, %.1f ps at FF before an engine" $kind {*}$delay]
}
foreach entry $engines {
  set iterm [lindex $entry 0]
  set box [$iterm getBBox]
  incr delay_cells [balance_chain [list [pin_buffer_input $entry]] \
    [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu) - 2.0}]] \
    $delays $target [list engine_registers [sta_pin $iterm]] engine_clock_delay]
}
update_wires
foreach tap $taps arrival [strip_arrivals] {
  puts [format "clock balance: strip below %s now at %.1f ps (SS), %.1f ps (FF)" [$tap getName] {*}$arrival]
}
foreach entry $engines arrival [engine_arrivals] {
  puts [format "clock balance: registers of %s now at %.1f ps (SS), %.1f ps (FF)" \
    [[[lindex $entry 0] getInst] getName] {*}$arrival]
}
puts "clock balance: $delay_cells delay cells in the strip and before the engines"

# pclk against clk's mean at the port registers
set port_registers {}
foreach pin [get_fanout -from [get_ports {s_rld_t* s_rxv_t* m_llr_tready}] -endpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_pins -of_objects [get_property $pin instance] -filter "name == CLK"]
  }
}
foreach pin [get_fanin -to [get_ports {s_rld_tready s_rxv_tready m_llr_tdata* m_llr_tvalid m_llr_tlast}] -startpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_pins -of_objects [get_property $pin instance] -filter "name == CLK"]
  }
}
set port_registers [lsort -unique $port_registers]
set block_registers {}
foreach tap $taps {
  foreach pin [register_clock_pins $tap] {
    if {[string match u_apb_regs.* [get_full_name $pin]]} {
      lappend block_registers $pin
    }
  }
}

# pclk's registers meet the register block's own clk registers in scan
# test, so pclk is aimed at those.  They stand under the west tap 25 to 45 ps
# after the port registers.
update_wires
set port_mean [mean_arrivals $port_registers]
set block_mean [mean_arrivals $block_registers]
set target $block_mean
puts [format "clock balance: clk at the register block's %d registers %.1f ps (SS), %.1f ps (FF)" \
  [llength $block_registers] {*}$block_mean]
set pclk_port [$block findBTerm pclk]
set pclk_registers [register_clock_pins [$pclk_port getNet]]
set pclk_now [mean_arrivals $pclk_registers]
puts [format "clock balance: clk at %d port registers %.1f ps (SS), %.1f ps (FF); pclk at %d registers %.1f ps, %.1f ps" \
  [llength $port_registers] {*}$port_mean [llength $pclk_registers] {*}$pclk_now]

set root_pins {}
foreach iterm [[$pclk_port getNet] getITerms] {
  lappend root_pins [sta_pin $iterm]
}
set box [$pclk_port getBBox]
set location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]]
set delays [cell_delays $pclk_delay_kinds $root_pins $location]
dict for {kind delay} $delays {
  puts [format "clock balance: %s adds %.1f ps at SS, %.1f ps at FF on pclk" $kind {*}$delay]
}
balance_chain $root_pins $location $delays $target [list mean_arrivals $pclk_registers] pclk_clock_delay

# repairs keep the balance as derived
foreach entry $engines {
  lassign $entry iterm column driver pin_buffer
  $driver setDoNotTouch 1
  $pin_buffer setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[regexp {^(engine_clock_delay|strip_clock_delay|pclk_clock_delay)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -end_incremental -allow_congestion
