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

# The flat layout's parasitics come as one SPEF whose nets run across the partition pins
set spef [expr {$model eq "flat" ? $::env(AGREEMENT_FLAT_SPEF) : $::env(AGREEMENT_ENGINE_SPEF)}]
if {[catch {read_spef $spef} message]} {
  fail "parasitics: $spef: $message"
}

# Port delays count from the register nearest the clock's mean arrival. On the views that mean is the top's
# own registers', as at the top's sign-off, and in the netlist it takes in the partitions' registers too, so
# the two sessions picked registers up to 90 ps apart. The flat session takes the views session's register,
# which is the same clock pin in both layouts, by an at_mean_arrival of its own read after the kit's.
set ::clock_tree_built 1
set sdc_file $::env(AGREEMENT_SDC)
if {$model eq "flat"} {
  if {[catch {open $::env(AGREEMENT_REFERENCES)} stream]} {
    fail "reference: no reference registers from the views session: $stream"
  }
  set ::agreement_references {}
  foreach line [split [read $stream] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2} {
      fail "reference: cannot read '$line' in $::env(AGREEMENT_REFERENCES)"
    }
    dict set ::agreement_references {*}$line
  }
  close $stream
  set stream [open $sdc_file]
  set text [read $stream]
  close $stream
  set kit_source "source /opt/signoff/sdc.tcl"
  if {[string first $kit_source\n $text] < 0} {
    fail "reference: $sdc_file does not source the kit's at_mean_arrival as '$kit_source'"
  }
  set sdc_file $report_dir/constraints.sdc
  set stream [open $sdc_file w]
  puts -nonewline $stream [string map [list $kit_source\n "$kit_source\nsource $::env(AGREEMENT_HERE)/reference.tcl\n"] $text]
  close $stream
}
if {[catch {source $sdc_file} message]} {
  fail "constraints: $sdc_file: $message"
}
# Annotation, as in tests/flat_timing: a driver whose wire the SPEF leaves out is timed with no wire at all
source [file join [file dirname [info script]] .. scaled_rc annotation.tcl]
set problem [annotation_verdict $report_dir/annotation.rpt $::env(AGREEMENT_MAX_UNANNOTATED) AGREEMENT-ANNOTATION]
if {$problem ne ""} {
  fail "parasitics: $problem"
}

if {$model eq "views"} {
  set stream [open $report_dir/references.txt w]
  set written {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    if {$clock in $written} {
      fail "reference: at_mean_arrival chose two registers for $clock"
    }
    lappend written $clock
    puts $stream [list $clock $label]
  }
  close $stream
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

# Traced paths, each as one row of the comparison ('direction pin outside'), written in full for terms.py
if {[info exists ::env(AGREEMENT_TRACE)] && $::env(AGREEMENT_TRACE) ne ""} {
  foreach row [split $::env(AGREEMENT_TRACE) \n] {
    if {[string trim $row] eq ""} continue
    lassign $row check direction pin outside
    set side [expr {$check eq "setup" ? "max" : "min"}]
    if {![dict exists $::direction_of $pin] || [dict get $::direction_of $pin] ne $direction} {
      fail "trace: $pin is not a partition $direction pin"
    }
    set far [expr {[llength [get_ports -quiet $outside]] ? [list [expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $outside]] :
      [list [expr {$direction eq "in" ? "-through" : "-to"}] [get_pins $outside]]}]
    set near [list [expr {$direction eq "in" && $model eq "views" ? "-to" : "-through"}] [get_pins $pin]]
    set file $report_dir/trace_${check}_[string map {/ _ \[ _ \] _} $pin]_[string map {/ _ \[ _ \] _ $ _} $outside].json
    sta::redirect_file_begin $file
    report_checks -path_delay $side {*}$far {*}$near -format json -digits 6
    sta::redirect_file_end
    puts "AGREEMENT-TRACE $check $direction $pin $outside $file"
  }
  puts "AGREEMENT-DONE"
  exit 0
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
