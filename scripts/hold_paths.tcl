# The worst hold paths at the corner of CORNER, with the clock latency that
# their launch and capture share up to their last common clock pin, the
# part that each has alone, and the pessimism that the timer removes.
set ::clock_tree_built 1
source [file dirname [info script]]/../flow/open.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# clock pins and their arrivals, launch then capture
proc clock_paths {text} {
  set launch {}
  set capture {}
  set section launch
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {$section eq "done" || ![regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> time pin]} {
      continue
    }
    if {$section eq "launch" || $section eq "capture"} {
      lappend $section [list $pin $time]
      if {[regexp {/(CLK|clk)$} $pin]} {
        set section [expr {$section eq "launch" ? "data" : "done"}]
      }
    }
  }
  return [list $launch $capture]
}

set out [open $::env(REPORT) w]
puts $out [format "%-52s %6s %7s %7s %7s %7s %7s %6s" endpoint slack launch capture shared "launch+" "capture+" removed]
foreach path [find_timing_paths -path_delay min -group_path_count 10 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  sta::redirect_string_begin
  report_checks -path_delay min -to [get_property $path endpoint] -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  lassign [clock_paths $text] launch capture
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    error "no clock path read for $endpoint"
  }
  set removed 0.0
  regexp {\n\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> removed
  set shared_launch 0.0
  set shared_capture 0.0
  foreach a $launch b $capture {
    if {[lindex $a 0] ne [lindex $b 0]} {
      break
    }
    set shared_launch [lindex $a 1]
    set shared_capture [lindex $b 1]
  }
  set launch_time [lindex $launch end 1]
  set capture_time [lindex $capture end 1]
  puts $out [format "%-52s %6.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f" $endpoint [get_property $path slack] \
    $launch_time $capture_time $shared_launch [expr {$launch_time - $shared_launch}] \
    [expr {$capture_time - $shared_capture}] [expr {abs($removed)}]]
}
close $out
