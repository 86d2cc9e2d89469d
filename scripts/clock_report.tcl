# Clock arrival at the top's registers, by group, and at each engine clock
# pin, at the corner of CORNER.
source [file dirname [info script]]/../flow/open.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# registers at the stream ports
set port_registers {}
set inputs [get_ports {s_rld_t* s_rxv_t* m_llr_tready}]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_name [get_property $pin instance]]
  }
}
set outputs [get_ports {s_rld_tready s_rxv_tready m_llr_tdata* m_llr_tvalid m_llr_tlast}]
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {![get_property $pin is_port]} {
    lappend port_registers [get_name [get_property $pin instance]]
  }
}
set port_registers [lsort -unique $port_registers]

set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set pin [get_pins -quiet "[get_name [get_cells $name]]/CLK"]
  if {[llength $pin] == 0} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set value [arrival $pin]
  if {[get_name [lindex $clocks 0]] eq "pclk"} {
    dict lappend groups "pclk registers" $value
    continue
  }
  if {[get_name [lindex $clocks 0]] ne "clk"} {
    continue
  }
  dict lappend groups "all" $value
  regexp {^([^.]+)} $name -> module
  if {[string match u_merge.g_fifo* $name]} {
    set module "u_merge fifo"
  }
  dict lappend groups $module $value
  if {$name in $port_registers} {
    dict lappend groups "port registers" $value
  }
}

set out [open $::env(REPORT) w]
puts $out [format "%-16s %6s %8s %8s %8s %8s" group count min mean max spread]
foreach group [lsort [dict keys $groups]] {
  set values [dict get $groups $group]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] $low \
    [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}
foreach pin [get_pins g_engine*/clk] {
  puts $out [format "%-28s %8.1f" [get_full_name $pin] [arrival $pin]]
}
close $out
