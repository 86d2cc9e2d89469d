source [file dirname [info script]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock root of a register, traced back through gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc serpentine {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set band [expr {max(1, int(sqrt(3.0 * $area / [llength $flops])))}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan stitch: no clock root for [$inst getName]"
    }
    dict lappend domains $root $inst
  }
}

# chains go to the clocks by their share of the flops, at least one each,
# and use the highest bits of the scan ports
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares {}
set given 0
dict for {root flops} $domains {
  set share [expr {max(1, int(double([llength $flops]) * $scan_chains / $total))}]
  dict set shares $root $share
  incr given $share
}
while {$given < $scan_chains} {
  set widest ""
  dict for {root flops} $domains {
    if {$widest eq "" || [llength $flops] / [dict get $shares $root] >
                         [llength [dict get $domains $widest]] / [dict get $shares $widest]} {
      set widest $root
    }
  }
  dict incr shares $widest
  incr given
}
if {$given > $scan_chains} {
  error "scan stitch: [dict size $domains] clocks need more than $scan_chains chains"
}

set port_bits 0
while {[$block findBTerm "$scan_in_port\[$port_bits\]"] ne "NULL"} {
  incr port_bits
}
set chain [expr {$port_bits - $scan_chains}]

proc scan_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

set summary [open $stage_dir/chains.txt w]
dict for {root flops} $domains {
  # A serpentine over bands of rows orders the flops, and equal runs of it
  # make the chains.  The band height balances the runs along and across.
  set ordered [serpentine $flops]

  # A scan hop between two clock gates' branches is a hold path across
  # their skew.  Where the settings ask for it, the chain takes the flops
  # of one gate in a run with a serpentine of its own, and the runs follow
  # the serpentine of the whole by the position of their first flop.
  if {$scan_gate_runs} {
    set runs {}
    foreach inst $ordered {
      dict lappend runs [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered {}
    dict for {gate members} $runs {
      lappend ordered {*}[serpentine $members]
    }
  }

  set count [dict get $shares $root]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $ordered] / $count}]
    set last [expr {($part + 1) * [llength $ordered] / $count - 1}]
    set members [lrange $ordered $first $last]

    # the chain ends at whichever of its two ends lies nearer its scan_out pin
    set scan_in [scan_port "$scan_in_port\[$chain\]"]
    set scan_out [scan_port "$scan_out_port\[$chain\]"]
    set pin_box [$scan_out getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances {}
    foreach inst [list [lindex $members 0] [lindex $members end]] {
      lassign [$inst getLocation] x y
      lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[lindex $distances 0] < [lindex $distances 1]} {
      set members [lreverse $members]
    }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $members {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # the port was tied low until now
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }

    puts $summary "chain $chain clock $root flops [llength $members]"
    incr chain
  }
}
close $summary

source [file dirname [info script]]/report.tcl
save_stage
