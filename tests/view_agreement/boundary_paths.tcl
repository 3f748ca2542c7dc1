# Paths across the partition boundaries, on the partition's timing view or on its netlist
set model $::env(AGREEMENT_MODEL)
set checks $::env(AGREEMENT_CHECKS)
set instances $::env(AGREEMENT_INSTANCES)
set report_dir $::env(AGREEMENT_REPORT_DIR)
set paths_per_end 4

proc fail {message} {
  puts "AGREEMENT-FAIL $message"
  exit 1
}

foreach lib $::env(AGREEMENT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "liberty: $lib: $message"
  }
}
set netlists $::env(AGREEMENT_ENGINE_VERILOG)
if {$model eq "flat"} {
  set netlists [linsert $netlists 0 $::env(AGREEMENT_CHANNEL_VERILOG)]
}
foreach netlist $netlists {
  if {[catch {read_verilog $netlist} message]} {
    fail "netlist: $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes acq_engine} message]} {
  fail "link: $message"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "acq_channel"} {
    fail "link: $instance is not an acq_channel"
  }
  if {($model eq "views") != [$cell is_leaf]} {
    fail "link: $instance is not linked to the partition's [expr {$model eq "views" ? "view" : "netlist"}]"
  }
}

if {[catch {read_spef $::env(AGREEMENT_ENGINE_SPEF)} message]} {
  fail "parasitics: $message"
}
if {$model eq "flat"} {
  foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(AGREEMENT_CHANNEL_SPEF)} message]} {
      fail "parasitics: $instance: $message"
    }
  }
}

set ::clock_tree_built 1
if {[catch {source $::env(AGREEMENT_SDC)} message]} {
  fail "constraints: $::env(AGREEMENT_SDC): $message"
}

# Boundary pins by direction, the clock apart
set inputs {}
set outputs {}
set direction_of {}
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    if {[get_name $pin] eq "clk_core"} continue
    switch [get_property $pin direction] {
      input { lappend inputs $pin; dict set direction_of $name in }
      output { lappend outputs $pin; dict set direction_of $name out }
    }
  }
}
if {![llength $inputs] || ![llength $outputs]} {
  fail "pins: no partition pins found"
}

proc level_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}

proc on_partition {pin} {
  return [expr {![$pin is_top_level_port] && [lsearch -exact $::instances [get_full_name [$pin instance]]] >= 0}]
}

# The boundary pins on a path's data part. On the view they are on the path itself. In the netlist the
# path holds leaf pins only, and the net inside the partition at the crossing carries the pin's name.
proc crossings {path} {
  set found {}
  set previous ""
  set pins [lreverse [$path pins]]
  set start [lsearch -exact $pins [[$path start_path] pin]]
  if {$start < 0} {
    fail "crossing: the startpoint of a path to [get_full_name [lindex $pins end]] is not on it"
  }
  foreach pin [lrange $pins $start end] {
    set name [get_full_name $pin]
    if {[on_partition $pin]} {
      if {[dict exists $::direction_of $name]} {
        lappend found $name
      }
    } elseif {$previous ne "" && ![on_partition $previous] && [level_of [get_full_name $previous]] ne [level_of $name]} {
      set inner [expr {[level_of $name] eq "top" ? $previous : $pin}]
      set boundary [get_full_name [$inner net]]
      if {![dict exists $::direction_of $boundary]} {
        fail "crossing: no partition pin named after net $boundary, between [get_full_name $previous] and $name"
      }
      lappend found $boundary
    }
    set previous $pin
  }
  return [lsort -unique $found]
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# Each search frees the paths of the one before, so its paths are written out before the next
proc write_paths {file ends} {
  set count 0
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    set stop [get_full_name [$end pin]]
    set boundary [crossings $path]
    if {![llength $boundary]} {
      fail "crossing: $start to $stop crosses no partition pin"
    }
    foreach pin $boundary {
      puts $file "[dict get $::direction_of $pin] $pin $start $stop [ns [$end slack]]"
      incr count
    }
  }
  return $count
}

foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set file [open $report_dir/paths_$check.txt w]
  puts $file "# direction boundary_pin startpoint endpoint slack_ns"
  set into [expr {$model eq "views" ? "-to" : "-through"}]
  set count [write_paths $file [find_timing_paths -path_delay $side $into $inputs -group_path_count 1000000 \
    -endpoint_path_count $paths_per_end]]
  incr count [write_paths $file [find_timing_paths -path_delay $side -through $outputs -group_path_count 1000000 \
    -endpoint_path_count $paths_per_end]]
  close $file
  puts "AGREEMENT-PATHS $check $count"
}
puts "AGREEMENT-DONE"
