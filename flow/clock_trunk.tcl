# The top's clock runs from the west pin along the strip to the middle
# column, and from there in branches of equal depth to a tap under each
# engine column.  A tap drives that column's two engine clock pins and the
# strip's clock gates and registers beneath them, so the deal, merge and
# engine boundary paths of a column share the clock up to its tap.  The
# tree builder then builds the trees below the taps only.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# engine columns, west to east, by the x center of their engines
set column_centers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend column_centers [expr {([$box xMin] + [$box xMax]) / 2}]
}
set column_centers [lsort -integer -unique $column_centers]
set middle [lindex $column_centers [expr {[llength $column_centers] / 2}]]

# the trunk lies along the middle of the strip, below the south row
set south_row [expr {1 << 30}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set south_row [expr {min($south_row, [[$inst getBBox] yMin])}]
  }
}
set trunk_y [expr {([$core yMin] + $south_row) / 2}]
set step [expr {round($clock_trunk_step * $dbu)}]

# trunk wires at three times the width and twice the spacing, since the
# horizontal trunk runs on M6, whose resistance sets most of its delay
create_ndr -name clock_trunk -width *3 -spacing *2

proc trunk_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [[$inst getBBox] getDX] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  assign_ndr -ndr clock_trunk -net ${name}_out
  return $output
}

# stations evenly spaced from x0 to x1, the last at x1
proc stations {x0 x1} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / double($::step))))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend points [expr {$x0 + ($x1 - $x0) * $i / $count}]
  }
  return $points
}

set trunk_cells {}

# root beside the pin, then the way to the middle column
set sinks [$clock_net getITerms]
set net [trunk_buffer clk_trunk_root [expr {[$core xMin] + 2 * $dbu}] $trunk_y $clock_net]
set index 0
foreach x [stations [expr {[$core xMin] + 2 * $dbu}] $middle] {
  set net [trunk_buffer clk_trunk_[incr index] $x $trunk_y $net]
}
set center $net

# Every branch has the buffers of the longest.  Where a branch has two
# stages or more, a nearer tap is reached by a detour, which runs away from
# the middle and turns back, so the taps are balanced at every corner.  A
# branch of one stage has no turn, and flow/clock_balance.tcl makes up for
# the early middle tap.
set reach 0
foreach x $column_centers {
  set reach [expr {max($reach, abs($x - $middle))}]
}
set depth [llength [stations $middle [expr {$middle + $reach}]]]
set taps {}
set tap_points {}
set column 0
foreach x $column_centers {
  set direction [expr {$x >= $middle ? 1 : -1}]
  set turn [expr {($middle + $x + $direction * $reach) / 2.0}]
  set out [expr {abs($turn - $middle)}]
  set net $center
  for {set level 1} {$level <= $depth} {incr level} {
    set length [expr {$reach * double($level) / $depth}]
    if {$length <= $out} {
      set point [expr {round($middle + $direction * $length)}]
    } else {
      set point [expr {round($turn - $direction * ($length - $out))}]
    }
    set net [trunk_buffer clk_branch_${column}_$level $point $trunk_y $net]
  }
  lappend taps $net
  lappend tap_points [list $x $trunk_y]
  incr column
}

# Each register sink moves to the tap of its column.  The engines' clock
# pins leave the net, because the tree builder puts them four or five levels
# below a tap; flow/clock_balance.tcl joins them to the taps after the tree.
set moved 0
set engine_clock_pins {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 0
  for {set i 1} {$i < [llength $column_centers]} {incr i} {
    if {abs($x - [lindex $column_centers $i]) < abs($x - [lindex $column_centers $nearest])} {
      set nearest $i
    }
  }
  $iterm disconnect
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend engine_clock_pins [list $iterm $nearest]
    continue
  }
  $iterm connect [lindex $taps $nearest]
  incr moved
}
# repairs keep the trunk as it is built; the taps' nets get their trees
foreach inst $trunk_cells {
  $inst setDoNotTouch 1
  set net [[$inst findITerm Y] getNet]
  if {$net ni $taps} {
    $net setDoNotTouch 1
  }
}
puts "clock trunk: [llength $taps] taps, $moved sinks moved, [llength $engine_clock_pins] engine pins held back, trunk at y [expr {$trunk_y / double($dbu)}] um"

# Trees behind the clock gates are built first, so that the trees below the
# taps are balanced against their insertion delay.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets [$gated getName]
    }
  }
}
lappend gated_nets [[[$block findBTerm pclk] getNet] getName]
set tap_nets [lmap net $taps {$net getName}]
