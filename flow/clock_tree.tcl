source [file dirname [info script]]/open.tcl
set_routing_layers -signal [join $routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $routing_adjustment

# Clock wires are estimated on M5, which has about a third of the resistance
# that the platform's clock estimate assumes.
set_wire_rc -clock -layer $clock_layer

# Each sram has a clock gate of its own, which is a sink of the register
# tree, so the srams stay on their nets and the tree reaches them through
# their gates.
if {[info exists clock_trunk_cell]} {
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
  source [file dirname [info script]]/clock_trunk.tcl
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -no_gate_clones -clk_nets $gated_nets
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -no_gate_clones -clk_nets $tap_nets
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -no_gate_clones
}

if {[info exists clock_trunk_cell]} {
  source [file dirname [info script]]/clock_balance.tcl
}

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A port whose net meets logic directly gets a buffer of its own, which
# repairs keep.  The scan stitch joins scan ports straight to flops, and
# placement repairs can take a port buffer out.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set first [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$first getName]]} {
    continue
  }
  # the net keeps the port's name, and its cells move to a new net
  set inner [odb::dbNet_create $block "[$net getName]_port"]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $inner
  }
  set inst [odb::dbInst_create $block $port_buffer "port_buffer_$buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  incr buffered
}
puts "$buffered ports buffered"
global_connect
detailed_placement

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
sta::redirect_file_begin $stage_dir/clock.txt
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
sta::redirect_file_end

set legal_placement 1
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/report.tcl
save_stage
