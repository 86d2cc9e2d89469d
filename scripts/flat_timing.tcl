set corner $::env(CORNER)
set top_dir $::env(TOP_SIGNOFF)
set engine_dir $::env(ENGINE_SIGNOFF)
set report_dir $::env(REPORT_DIR)
set kit_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $report_dir

# libraries
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeram7_64x256 fakeram7_128x64} {
  read_liberty $kit_dir/lib/NLDM/$sram.lib
}

# both levels' final netlists, each engine copy on its own wires
read_verilog $engine_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design fsd_top

set engines [get_cells -filter "ref_name == fsd_engine" *]
read_spef $top_dir/parasitics/$corner.spef
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_dir/parasitics/$corner.spef
}

# The top's constraints as its sign-off read them in this mode and corner.
# Read again here, their port budgets would count from a mean clock arrival
# over the engines' registers as well as the top's.
# That file is written in ns and fF, the kit's libraries in ps and fF.
set_cmd_units -time ns -capacitance fF
read_sdc $top_dir/timing/$::env(SIGNOFF_MODE)/$corner/effective.sdc
set_cmd_units -time ps -capacitance fF
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

# The top's constraints leave the engines' srams out, so their derate for a
# typical-only view is set here as the engine's constraints set it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

set name $::env(SIGNOFF_MODE)_$corner
set summary [open $report_dir/$name.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"

# register-to-register paths apart from the port budgets
foreach {kind delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -from [all_registers -clock_pins] -sort_by_slack -group_path_count 1] 0]
  puts $summary "${kind}_registers_wns_ps [format %.1f [get_property $path slack]]"
}

# worst setup and hold slack of the paths that the options select
proc put_worst {label what args} {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay {*}$args -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      error "no timed path $what in shift mode"
    }
    puts $::summary "${label}_${kind}_wns_ps [format %.1f [get_property $path slack]]"
  }
}

# scan enable into every scan flop and clock gate, timed in shift mode only
if {$::env(SIGNOFF_MODE) eq "shift"} {
  put_worst scan_en "from scan_en" -from [get_ports scan_en]

  # the register block's chain, which shifts on pclk
  set pclk_enables {}
  foreach register [all_registers -clock pclk -cells] {
    set pin [get_pins -quiet [get_full_name $register]/SE]
    if {[llength $pin]} {
      lappend pclk_enables $pin
    }
  }
  if {![llength $pclk_enables]} {
    error "no pclk scan flop found"
  }
  puts $summary "pclk_scan_flops [llength $pclk_enables]"
  put_worst scan_en_pclk "from scan_en to the pclk scan flops" -from [get_ports scan_en] -to $pclk_enables

  # paths between the clocks, which bound the skew of their pins in scan test
  foreach {from to} {clk pclk pclk clk} {
    put_worst ${from}_to_${to} "from $from to $to" -from [get_clocks $from] -to [get_clocks $to]
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $report_dir/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $report_dir/${name}_hold.rpt
report_checks -path_delay min -from [all_registers -clock_pins] -group_path_count 3 -fields {fanout cap slew} > $report_dir/${name}_hold_registers.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL $name: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  exit 1
}
puts "FLAT PASS $name"
