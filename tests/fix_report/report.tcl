# What the metal-only fix changed, for tests/fix_report/run.sh: REPORT_PART changes compares the fix's sign-off layout
# with the kit ECO's, REPORT_PART timing times the used spares in one corner and mode.
# A spare counts as used when an input has left its group's ties. Its output is no sign: an unused flop's Q
# carries the scan chain, through the chain's buffers and diodes too.

proc fail {message} {
  puts "FIX-REPORT FAIL $message"
  exit 1
}

proc used_spares {block} {
  set used {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_(flop_[01]|nand2|nor2|aoi21|oai21|mux2|xor2|inv|buf|diode)$} [$inst getName]]} {
      continue
    }
    set in_use 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || $pin in {CLK SCD SCE}} {
        continue
      }
      if {[$iterm isInputSignal] && ![regexp {^spare_[0-9]+_(low_[0-9]+|high)$} [$net getName]]} {
        set in_use 1
      }
    }
    if {$in_use} {
      lappend used $inst
    }
  }
  return $used
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
      continue
    }
    lappend nets [list [[$iterm getMTerm] getName] $net]
  }
  return $nets
}

if {$::env(REPORT_PART) eq "changes"} {
  # Instances: master, place and orientation, and the net on every pin, by name
  proc snapshot {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set state [dict create]
    foreach inst [$block getInsts] {
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
      dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [lsort -stride 2 -index 0 $pins]]
    }
    return [list $db $block $state]
  }
  lassign [snapshot $::env(REPORT_BASE)] base_db base_block base
  lassign [snapshot $::env(REPORT_FIX)] fix_db fix_block fix
  set used_names [lmap inst [used_spares $fix_block] { $inst getName }]
  set counts [dict create added 0 removed 0 placed 0 resized 0 rewired_spares 0 ties_detached 0 rewired_other 0]
  set other {}
  dict for {name entry} $fix {
    if {![dict exists $base $name]} {
      dict incr counts added
      lappend other "added $name"
      continue
    }
    lassign [dict get $base $name] master location orient pins
    lassign $entry fix_master fix_location fix_orient fix_pins
    if {$master ne $fix_master} {
      dict incr counts resized
      lappend other "resized $name"
    }
    if {$location ne $fix_location || $orient ne $fix_orient} {
      dict incr counts placed
      lappend other "moved $name"
    }
    if {$pins ne $fix_pins} {
      if {$name in $used_names} {
        dict incr counts rewired_spares
      } elseif {[string match sg13g2_tie* $master] && [lsearch -exact $fix_pins ""] >= 0} {
        # The tie that held a port the fix now drives is left in place, its output open
        dict incr counts ties_detached
        lappend other "tie detached $name from [lindex $pins [expr {[lsearch -exact $fix_pins ""]}]]"
      } else {
        dict incr counts rewired_other
        lappend other "rewired $name: [dict get $base $name] -> $fix_pins"
      }
    }
  }
  dict for {name entry} $base {
    if {![dict exists $fix $name]} {
      dict incr counts removed
      lappend other "removed $name"
    }
  }
  puts "FIX-REPORT instances [dict size $base] before, [dict size $fix] after"
  dict for {key value} $counts {
    puts "FIX-REPORT changes $key $value"
  }
  foreach line $other {
    puts "FIX-REPORT other $line"
  }
  # Ports whose driver changed
  proc port_drivers {block} {
    set drivers [dict create]
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      set driver ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) on [$net getName]"
          }
        }
      }
      dict set drivers [$bterm getName] $driver
    }
    return $drivers
  }
  set base_ports [port_drivers $base_block]
  dict for {port driver} [port_drivers $fix_block] {
    if {![dict exists $base_ports $port] || [dict get $base_ports $port] ne $driver} {
      puts "FIX-REPORT port $port driven by $driver, was [expr {[dict exists $base_ports $port] ? [dict get $base_ports $port] : {no port}}]"
    }
  }
  puts "FIX-REPORT used [llength $used_names] spares"
  puts "FIX-REPORT-DONE"
  exit 0
}

# Timing of each used spare: for a gate the worst path through its output, for a flop the worst path into D and
# out of CLK, with the nets it joins, their routed length and load count
source $::env(ACQ_ROOT)/flow/scripts/eco_load.tcl
set block [ord::get_db_block]
set side $::env(REPORT_SIDE)
set used [used_spares $block]
if {![llength $used]} {
  fail "no used spare in $::env(ECO_INPUT)"
}
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "unconstrained"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach inst $used {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *flop* $name]} {
    puts "FIX-REPORT timing $side $name $master D [worst $side -to [get_pins $name/D]]"
    puts "FIX-REPORT timing $side $name $master Q [worst $side -from [get_pins $name/CLK]]"
  } elseif {[string match sg13g2_antennanp* $master]} {
    # A diode has no output and no timing arc, only the net it joins
    puts "FIX-REPORT timing $side $name $master DIODE no arc"
  } else {
    set output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
    puts "FIX-REPORT timing $side $name $master $output [worst $side -through [get_pins $name/$output]]"
  }
  if {$side eq "max"} {
    foreach entry [signal_nets $inst] {
      lassign $entry pin net
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      puts "FIX-REPORT net $name/$pin [$net getName] loads $loads"
      # The router's report line (GRT-0240) gives the routed length
      report_wire_length -net [get_nets -of_objects [get_pins $name/$pin]] -detailed_route
    }
  }
}
puts "FIX-REPORT-DONE"
