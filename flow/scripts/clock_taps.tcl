# Clock-tree taps for the top's own branches, on a database with its tree built and constraints read
# Location of an instance's centre, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# The net of the ungated tree below a clock port, driven by a clock buffer, whose driver's arrival plus an
# allowance for the wire to a point (wire_ns_per_um) lies nearest the target, and which has room for one more
# load; with the driver's arrival and the distance in um. Nets listed in skip are left out. The port may also be
# a clock gate's output pin, as tree_source names it, whose tree carries the named clock.
proc tap_net_nearest {port x y target max_fanout wire_ns_per_um {skip {}} {clock ""}} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set best ""
  set best_arrival ""
  set best_distance ""
  set best_error 1e9
  sta::worst_slack_cmd max
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [lsearch -exact $skip [$net getName]] >= 0} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]] || [load_count $net] >= $max_fanout} {
      continue
    }
    if {[tree_source $net] ne $port} {
      continue
    }
    lassign [inst_centre [$driver getInst]] driver_x driver_y
    set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $units}]
    if {$clock eq ""} {
      set clock $port
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/X"]
    set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $clocks $clock]} {
      continue
    }
    set arrival [expr {[dict get $clocks $clock slow] * 1e9}]
    set error [expr {abs($arrival + $wire_ns_per_um * $distance - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_arrival $arrival
      set best_distance $distance
      set best_error $error
    }
  }
  return [list $best $best_arrival $best_distance]
}

# Mean slow-corner arrival (ns) at a list of clock pins (dbITerm)
proc iterm_arrival {iterm} {
  set arrival [rise_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if {$arrival eq ""} {
    utl::error FLW 943 "no clock arrives at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

proc iterm_mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [iterm_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Connects a clock input to the tap that brings the measured pins nearest the target, after the long-wire
# repair. The delay beyond the tap is taken as the wire allowance plus a fixed part, which each pass measures
# again; the best pass is kept.
proc connect_to_tap {input port x y target max_fanout wire_ns_per_um max_wire measured {skip {}} {clock ""}} {
  set offset 0.0
  set best_tap ""
  set best_error 1e9
  for {set pass 0} {$pass < 4} {incr pass} {
    if {$pass == 3} {
      set tap $best_tap
    } else {
      lassign [tap_net_nearest $port $x $y [expr {$target - $offset}] $max_fanout $wire_ns_per_um $skip $clock] \
        tap arrival distance
      if {$tap eq ""} {
        utl::error FLW 942 "no net of the $port tree with a free load for [[$input getInst] getName]"
      }
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $max_wire
    estimate_parasitics -placement
    set after [iterm_mean_arrival $measured]
    if {$pass == 3} {
      break
    }
    set offset [expr {$after - $arrival - $wire_ns_per_um * $distance}]
    puts [format "Clock tap: pass %d, %s at %.3f ns, %.0f um away, pins at %.3f ns, target %.3f ns" \
      $pass [$tap getName] $arrival $distance $after $target]
    if {abs($after - $target) < $best_error} {
      set best_error [expr {abs($after - $target)}]
      set best_tap $tap
    }
    if {$best_error < 0.03} {
      break
    }
  }
  if {$tap ne $best_tap} {
    $input disconnect
    $input connect $best_tap
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $max_wire
    estimate_parasitics -placement
    set after [iterm_mean_arrival $measured]
  }
  return $after
}

proc place_clock_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A branch of its own over clock pins (dbITerm): leaf buffers at the centres of clusters of at most max_fanout
# pins, taken in rows from south to north, and group buffers over the leaves, one level for each factor of
# max_fanout. The pins leave their old nets. Names start with prefix. Returns the root buffer, whose input is
# left open, and the number of leaves.
proc build_branch {clock_pins prefix leaf_cell group_cell max_fanout} {
  set ordered [lsort -command {apply {{a b} {
    lassign [inst_centre [$a getInst]] ax ay
    lassign [inst_centre [$b getInst]] bx by
    expr {$ay == $by ? $ax - $bx : $ay - $by}
  }}} $clock_pins]
  set leaves {}
  for {set first 0} {$first < [llength $ordered]} {incr first $max_fanout} {
    lappend leaves [lrange $ordered $first [expr {$first + $max_fanout - 1}]]
  }
  set leaf_insts {}
  set index 0
  foreach cluster $leaves {
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $cluster]
    set leaf [place_clock_buffer "${prefix}_leaf_$index" $leaf_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect [[$leaf findITerm X] getNet]
    }
    lappend leaf_insts $leaf
    incr index
  }
  set level 0
  set lower $leaf_insts
  while {[llength $lower] > 1} {
    set upper {}
    for {set first 0} {$first < [llength $lower]} {incr first $max_fanout} {
      set members [lrange $lower $first [expr {$first + $max_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign [inst_centre $member] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $members]
      set group [place_clock_buffer "${prefix}_group_${level}_[llength $upper]" $group_cell \
        [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      foreach member $members {
        [$member findITerm A] connect [[$group findITerm X] getNet]
      }
      lappend upper $group
    }
    set lower $upper
    incr level
  }
  return [list [lindex $lower 0] [llength $leaf_insts]]
}
