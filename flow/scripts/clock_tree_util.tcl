# Helpers for the clock-tree scripts, on a database with its tree built and constraints read

# Slow-corner mean arrival (ns) at a pin, for its rising edge
proc rise_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    return [expr {[dict get $corners slow] * 1e9}]
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Slow-corner mean arrival (ns) at the registers of each clock, macros aside
proc register_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    dict for {pin corners} $pins {
      set sum [expr {$sum + [dict get $corners slow]}]
    }
    dict set means $clock [expr {1e9 * $sum / [dict size $pins]}]
  }
  return $means
}

# The net up a clock branch, from a pin's net through buffers, whose driver's arrival lies nearest the
# target and which has room for one more load; with its arrival
proc branch_net_nearest {iterm target max_fanout} {
  set net [$iterm getNet]
  set best ""
  set best_arrival ""
  set best_error 1e9
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set arrival [rise_arrival [sta::find_pin "[$driver_inst getName]/[[$driver getMTerm] getName]"]]
    if {$arrival ne "" && ($net eq [$iterm getNet] || [load_count $net] < $max_fanout)} {
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_arrival $arrival
        set best_error $error
      }
    }
    if {![is_clock_buffer $driver_inst]} {
      break
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return [list $best $best_arrival]
}

# Removes buffers that drive nothing, repeatedly, and returns how many
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [load_count $output] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr found
        incr removed
      }
    }
  }
  return $removed
}

# The port or cell pin that a clock net descends from through buffers alone: a port name, or the name of
# the first gate, mux or register output up the tree
proc tree_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [driver_iterm $net] eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
