# Counts the repair buffers of a placed or routed top by what their nets
# connect: the first cell or port behind and ahead of each buffer chain.
source [file dirname [info script]]/../flow/open.tcl
set block [ord::get_db_block]

proc is_repeater {inst} {
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# first cell or port that drives the chain
proc chain_source {inst} {
  for {set step 0} {$step < 200} {incr step} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return "pin:[plain_name $inst]/[[$driver getMTerm] getName]"
    }
  }
  return "none"
}

# cells and ports that the chain reaches
proc chain_sinks {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach buffer $front {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend sinks "port:[$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_repeater $load]} {
          lappend next $load
        } else {
          lappend sinks "pin:[plain_name $load]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc endpoint_class {source sinks} {
  foreach sink $sinks {
    if {[string match port:* $sink]} {
      return "output port"
    }
  }
  if {[string match port:scan_en* $source]} {
    return "scan enable"
  }
  if {[string match port:scan_in* $source]} {
    return "scan input port"
  }
  if {[string match port:* $source]} {
    return "input port"
  }
  set pins [lsort -unique [lmap sink $sinks {lindex [split $sink /] end}]]
  if {$pins eq "SI"} {
    return "scan input"
  }
  foreach sink $sinks {
    if {[string match pin:g_engine* $sink]} {
      return "engine input"
    }
  }
  if {[string match pin:g_engine* $source]} {
    return "engine output"
  }
  foreach sink $sinks {
    if {[string match *_sync* $sink] || [string match *u_reset_ctrl* $sink]} {
      return "crossing or reset"
    }
  }
  foreach sink $sinks {
    if {[string match pin:u_merge.g_fifo* $sink]} {
      return "merge fifo"
    }
  }
  set first [lindex $sinks 0]
  regexp {^pin:([^.]+)} $first -> module
  return "other $module"
}

set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(hold|rebuffer|load_slew|split|wire)[0-9]+} $name -> kind]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set class [endpoint_class [chain_source $inst] [chain_sinks $inst]]
  dict incr counts "$kind,$class"
}
set out [open $::env(REPORT) w]
foreach key [lsort [dict keys $counts]] {
  lassign [split $key ,] kind class
  puts $out [format "%-10s %-20s %6d" $kind $class [dict get $counts $key]]
}
close $out
