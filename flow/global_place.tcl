source [file dirname [info script]]/open.tcl
set_routing_layers -signal [join $routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment

if {![info exists place_options]} {
  set place_options {-timing_driven -routability_driven}
}
global_placement {*}$place_options -density $place_density

# A buffer beside each port keeps the long wires outside off the inner
# nets, so a block's pins show one small load.  scan_en and the other wide
# nets get their buffer trees here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_R/H] 0]

set legal_placement 0
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl
save_stage
