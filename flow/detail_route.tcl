set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]

detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer [lindex $routing_layers end] -verbose 1

# On the extracted wires the top's strips are balanced once more, and the
# hold that routing took is repaired.  Only the new cells are placed, and
# only their nets are routed again.
if {[info exists routed_hold_margin]} {
  extract_wires
  puts "routed: hold [format %.1f [worst_slack -min]] ps"
  set start_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set start_cells [$inst getName] 1
  }
  global_route -start_incremental
  if {[info exists strip_rebalance_kind]} {
    source [file dirname [info script]]/clock_rebalance.tcl
  }
  if {[info exists engine_scan_hold_cell]} {
    source [file dirname [info script]]/engine_scan_hold.tcl
  }
  repair_hold $routed_hold_margin
  set added {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "routed: [llength $added] hold cells added"
  detailed_route -output_drc $stage_dir/drc.rpt -top_routing_layer [lindex $routing_layers end] -verbose 1
  unset report_parasitics
}
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]

# the database and DEF go out before extraction, which drops the router's patches
save_stage

extract_wires
source [file dirname [info script]]/report.tcl
append_report drc [count_markers $stage_dir/drc.rpt] antenna_violations $antenna_violations
if {[info exists added]} {
  append_report routed_hold_cells [llength $added]
}
