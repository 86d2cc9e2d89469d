set ::clock_tree_built 1
source [file dirname [info script]]/open.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
if {[info exists clock_trunk_layers]} {
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
} else {
  set_routing_layers -signal [join $routing_layers -]
}
set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment
if {[info exists layer_adjustments]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

global_route -verbose -allow_congestion -congestion_report_file $stage_dir/congestion_first.rpt
estimate_parasitics -global_routing
puts "before repair: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# repair on the routed estimate, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
check_placement -verbose

set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]

set legal_placement 1
source [file dirname [info script]]/checks.tcl
estimate_parasitics -global_routing
set report_parasitics global_routing
source [file dirname [info script]]/report.tcl

# The overflow is judged before detailed routing, from this report and
# congestion.rpt.
append_report overflow [count_markers $stage_dir/congestion.rpt 0] antenna_violations $antenna_violations
save_stage
