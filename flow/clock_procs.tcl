# Clock arrivals for the balance of the top's clock.  The late arrival is
# read at SS and the early one at FF.
proc sta_pin {iterm} {
  return [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc slow_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc fast_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

proc mean_arrivals {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [slow_arrival $pin]}]
    set fast [expr {$fast + [fast_arrival $pin]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# register clock pins below a clock net, through buffers and clock gates
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(BUF|INV|HB|ICG)} $name]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[register_clock_pins [$output getNet]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

# Shortest and longest clock tree path of the engine's timing view at a
# corner, at the sharpest input slew
proc view_clock_tree_paths {corner} {
  set channel [open $::env(BLOCK_VIEWS)/fsd_engine_[view_corner $corner].lib]
  set text [read $channel]
  close $channel
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \x7b\s*values\("([0-9.]+),} $kind]
    if {![regexp $pattern $text -> value]} {
      error "no $kind in the $corner view of the engine"
    }
    lappend paths $value
  }
  return $paths
}

# insertion delay of the engine, the mean of the two
proc view_insertion {corner} {
  lassign [view_clock_tree_paths $corner] shortest longest
  return [expr {($shortest + $longest) / 2.0}]
}

# A chain grows at its input, so the cell that drives the pins stays the
# first one inserted, and the kinds are listed strongest first.
proc insert_chain {kinds counts pins location name} {
  set cells {}
  foreach kind $kinds count $counts {
    for {set i 0} {$i < $count} {incr i} {
      set cell [insert_buffer -buffer_cell $kind -load_pins $pins -location $location \
        -buffer_name $name -net_name $name]
      lappend cells [list $cell $kind]
      set pins [list [get_pins [string map {\\ {}} [$cell getName]]/A]]
    }
  }
  return $cells
}
