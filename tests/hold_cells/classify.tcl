# Hold cells of a routed database sorted by the cause of the hold requirement that they serve
source $::env(ACQ_ROOT)/flow/scripts/clock_tree_util.tcl
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Clock source of a register or macro pin: the port or the gate, mux or divider output up its tree
proc pin_source {inst pin_pattern} {
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      return [tree_source [$iterm getNet]]
    }
  }
  return ""
}

proc group {name} {
  if {[regexp {^(u_[a-z0-9_]+/u_[a-z0-9_]+|u_[a-z0-9_]+)} $name -> prefix]} {
    return $prefix
  }
  return top
}

set counts {}
set total 0
set area 0.0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  set output [sta::find_pin "[$inst getName]/X"]
  set input [sta::find_pin "[$inst getName]/A"]
  set ends [get_fanout -from $output -flat -endpoints_only -only_cells]
  set starts [get_fanin -to $input -flat -startpoints_only]
  set cause ""
  foreach end $ends {
    set db_end [sta::sta_to_db_inst $end]
    if {$db_end eq "NULL"} {
      continue
    }
    if {[[$db_end getMaster] isBlock] && [string match RM_IHPSG13_* [[$db_end getMaster] getName]]} {
      set cause "SRAM input"
      break
    }
    if {[[$db_end getMaster] isBlock]} {
      set cause "partition input"
      break
    }
  }
  if {$cause eq ""} {
    foreach start $starts {
      if {[$start is_top_level_port]} {
        set cause "input port [lindex [split [get_full_name $start] _] 0]"
        break
      }
    }
  }
  if {$cause eq ""} {
    set start_groups {}
    set start_sources {}
    foreach start $starts {
      if {[$start is_top_level_port]} continue
      set db_start [sta::sta_to_db_inst [$start instance]]
      if {$db_start eq "NULL"} continue
      if {[[$db_start getMaster] isBlock]} {
        lappend start_groups [expr {[string match RM_* [[$db_start getMaster] getName]] ? "SRAM output" : "partition output"}]
        continue
      }
      lappend start_groups [group [$db_start getName]]
      lappend start_sources [pin_source $db_start CLK]
    }
    set end_groups {}
    set end_sources {}
    foreach end $ends {
      set db_end [sta::sta_to_db_inst $end]
      if {$db_end eq "NULL"} {
        lappend end_groups "output port"
        continue
      }
      lappend end_groups [group [$db_end getName]]
      lappend end_sources [pin_source $db_end CLK]
    }
    set sources [lsort -unique [concat $start_sources $end_sources]]
    if {[lsearch -glob $sources *clock_mux*] >= 0} {
      set cause "test clock mux"
    } else {
      set cause "skew [lindex [lsort -unique $start_groups] 0] -> [lindex [lsort -unique $end_groups] 0]"
    }
  }
  dict incr counts $cause
}
# Causes in classes, then the ten largest groups of clock skew
set classes {}
dict for {cause count} $counts {
  if {[regexp {^skew (.+) -> (.+)$} $cause -> from to]} {
    if {$to eq "output port"} {
      set class "output ports"
    } elseif {[string match partition* $from]} {
      set class "partition pins"
    } elseif {$from eq $to} {
      set class "clock skew inside a unit"
    } else {
      set class "clock skew between units"
    }
  } elseif {[string match "input port*" $cause]} {
    set class "input ports"
  } elseif {$cause eq "partition input"} {
    set class "partition pins"
  } else {
    set class $cause
  }
  dict incr classes $class $count
}
puts [format "HOLD-CELLS %d cells, %.0f um2" $total $area]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts [format "  %5d  %s" $count $class]
}
puts "Largest groups"
foreach {cause count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 19] {
  puts [format "  %5d  %s" $count $cause]
}
