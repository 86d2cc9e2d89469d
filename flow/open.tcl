set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source $::env(SETTINGS)
source [file dirname [info script]]/kit.tcl
set_thread_count $::env(THREADS)

# one corner, or several for hold repair after the tree (CORNERS="SS FF")
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corner [lindex $::env(CORNERS) 0]
  define_corners {*}$::env(CORNERS)
  foreach name $::env(CORNERS) {
    foreach file [concat [liberty_files $name] [macro_liberty_files $name]] {
      read_liberty -corner $name $file
    }
  }
} else {
  foreach file [concat [liberty_files $corner] [macro_liberty_files $corner]] {
    read_liberty $file
  }
}

if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs [macro_lef_files]] {
    read_lef $file
  }
  read_verilog $::env(NETLIST)
  link_design $design
}

# Every object query of the constraints must find something, so a renamed
# port or register stops the flow here instead of leaving a path untimed.
set constraint_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::plain_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::plain_COMMAND {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [::plain_COMMAND {*}$options -quiet $pattern]] == 0} {
        lappend ::constraint_misses "COMMAND $pattern"
      }
    }
    if {[llength $patterns] == 0 && [llength $found] == 0} {
      lappend ::constraint_misses "COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command {}
  rename ::plain_$command ::$command
}
if {[llength $constraint_misses] > 0} {
  error "constraints that match nothing:\n  [join $constraint_misses "\n  "]"
}

source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells

# Hold repair may use the kit's delay cells, which the dont-use patterns
# keep from every other repair.
proc repair_hold {{margin {}}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  if {[info exists ::hold_delay_cells]} {
    unset_dont_use $::hold_delay_cells
  }
  repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin {*}$::hold_options
  if {[info exists ::hold_delay_cells]} {
    set_dont_use $::hold_delay_cells
  }
}

proc save_stage {} {
  write_db $::stage_dir/$::design.odb
  write_def $::stage_dir/$::design.def
  write_verilog $::stage_dir/$::design.v
}

proc extract_wires {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::stage_dir/$::design.spef
  read_spef $::stage_dir/$::design.spef
  set ::report_parasitics extracted
}

# markers in a router's report; the global router writes none without
# congestion, the detailed router always writes one
proc count_markers {file {always_written 1}} {
  if {![file exists $file]} {
    if {$always_written} {
      error "missing report $file"
    }
    return 0
  }
  set channel [open $file]
  set count [llength [regexp -all -inline {violation type} [read $channel]]]
  close $channel
  return $count
}

proc append_report {args} {
  set report [open $::stage_dir/report.txt a]
  foreach {name value} $args {
    puts $report "$name $value"
  }
  close $report
}
