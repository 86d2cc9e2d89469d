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

# Each engine's clock pin gets a few buffers after the tree, so that its
# registers are not clocked ahead of the top's at the fast corner.
if {[info exists engine_clock_delay]} {
  set block [ord::get_db_block]
  set south_row [expr {1 << 30}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set south_row [expr {min($south_row, [[$inst getBBox] yMin])}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set delayed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set row [expr {[$box yMin] == $south_row ? "south" : "north"}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 2.0}]
    set pin [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
    foreach cell [dict get $engine_clock_delay $row] {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name engine_clock_delay -net_name engine_clock_delay
      incr delayed
    }
  }
  puts "$delayed engine clock delay buffers"
}

# In scan test pclk runs in phase with clk, so a chain at the root of its
# tree brings the register block to the core's insertion delay.
if {[info exists pclk_clock_delay]} {
  set block [ord::get_db_block]
  set port [$block findBTerm pclk]
  set box [$port getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {[$box xMax] / double($dbu) + 2.0}] [expr {[$box yMin] / double($dbu)}]]
  set root_pins {}
  foreach iterm [[$port getNet] getITerms] {
    lappend root_pins [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  }
  foreach cell $pclk_clock_delay {
    insert_buffer -buffer_cell $cell -load_pins $root_pins -location $location \
      -buffer_name pclk_clock_delay -net_name pclk_clock_delay
  }
  puts "[llength $pclk_clock_delay] pclk clock delay cells ahead of [llength $root_pins] pins"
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
