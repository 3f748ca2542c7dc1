# Input checks of a timing view, timed again with derates and pin slews

# write_timing_model puts the SDC's derates aside and times every pin from an ideal edge, and the top can
# neither derate a setup or hold value nor see the slew behind it. We time the input checks again the
# way the writer does, with the derates on, and write them back as tables of clock and data slew. The
# clock tree and output arcs stay as written: the top derates them itself.

proc fail {message} {
  puts "VIEW-CHECKS-FAIL $message"
  exit 1
}

set log_file $::env(VIEW_LOG)
set slews {0.0 0.05 0.1 0.2 0.4}

# Inputs of the view session, replayed from its log
if {[catch {open $log_file} stream]} {
  fail "cannot read $log_file"
}
set libraries {}
foreach line [split [read $stream] \n] {
  if {[regexp {^read_liberty (?:-corner \S+ )?(\S+)$} $line -> file]} {
    lappend libraries $file
  } elseif {[regexp {^(read_db|read_sdc|read_spef) (\S+)$} $line -> command file]} {
    set inputs($command) $file
  } elseif {[regexp {^write_timing_model (?:-scene \S+ )?(\S+)$} $line -> file]} {
    set liberty_file $file
  }
}
close $stream
if {![llength $libraries]} {
  fail "no read_liberty in $log_file"
}
if {![info exists liberty_file]} {
  fail "no write_timing_model in $log_file"
}
foreach command {read_db read_sdc read_spef} {
  if {![info exists inputs($command)]} {
    fail "no $command in $log_file"
  }
}

# Port delays and loads are left out, as the writer moves them aside. Removing the delays after reading
# them left the timer with dangling reference pins, and it crashed (ORD-2018).
set stream [open $inputs(read_sdc)]
set constraints [string map [list "\\\n" " "] [read $stream]]
close $stream
set kept {}
foreach line [split $constraints \n] {
  if {![regexp {^\s*(set_input_delay|set_output_delay|set_load)\s} $line]} {
    lappend kept $line
  }
}
set sdc_file [file join [file dirname $log_file] view_checks.sdc]
set stream [open $sdc_file w]
puts $stream [join $kept \n]
close $stream

foreach library $libraries {
  read_liberty $library
}
read_db $inputs(read_db)
read_sdc $sdc_file
read_spef $inputs(read_spef)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Inputs from one virtual edge
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_ports $port
  }
}
create_clock -name view_input -period [get_property [lindex [all_clocks] 0] period]
set_input_delay 0 -clock view_input $data_ports

# Worst margin of each pin, edge and transition, as write_timing_model takes it
proc margins {} {
  set found {}
  foreach port $::data_ports {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {min max} {
        set ends [find_timing_paths -path_delay $side -${transition}_from $port -group_path_count 1000000 \
          -endpoint_path_count 1]
        foreach end $ends {
          if {[$end is_unconstrained] || [$end target_clk_edge] eq "NULL"} continue
          set clock [get_name [$end target_clk]]
          if {$clock eq "view_input"} continue
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [$end target_clk_delay]
          set margin [expr {$side eq "max" ? $delay - $latency + [$end margin] : $latency - $delay + [$end margin]}]
          set key [list $name $clock $edge $side $transition]
          if {![dict exists $found $key] || $margin > [dict get $found $key]} {
            dict set found $key $margin
          }
        }
      }
    }
  }
  return $found
}

proc set_slews {clock data} {
  set_input_transition $clock [get_ports $::clock_ports]
  set_input_transition $data $::data_ports
}

# Derated sweeps, one slew moved at a time
set_slews 0 0
set base [margins]
if {![dict size $base]} {
  fail "no input reaches a timing check"
}
foreach slew [lrange $slews 1 end] {
  set_slews $slew 0
  set by_clock($slew) [margins]
  set_slews 0 $slew
  set by_data($slew) [margins]
}
set by_clock(0.0) $base
set by_data(0.0) $base

# The tables add the two effects, which is checked at one point with both slews moved
set middle [lindex $slews 2]
set_slews $middle $middle
set both [margins]
set cross 0.0
dict for {key value} $both {
  set sum [expr {[dict get $by_clock($middle) $key] + [dict get $by_data($middle) $key] - [dict get $base $key]}]
  set cross [expr {max($cross, abs($value - $sum) * 1e9)}]
}
if {$cross > 0.003} {
  fail "clock and data slews do not add: [format %.4f $cross] ns apart at $middle ns"
}

# The same margins without derates must be the writer's own values
set_slews 0 0
unset_timing_derate
set plain [margins]

# Tables, each clock slew against each data slew
set tables {}
set largest 0.0
dict for {key value} $base {
  set rows {}
  foreach clock $slews {
    set row {}
    foreach data $slews {
      foreach sweep [list by_clock($clock) by_data($data)] {
        if {![dict exists [set $sweep] $key]} {
          fail "$key has no margin at slew $clock, $data"
        }
      }
      set entry [expr {([dict get $by_clock($clock) $key] + [dict get $by_data($data) $key] - $value) * 1e9}]
      lappend row [format %.5f $entry]
    }
    lappend rows "\"[join $row ,]\""
  }
  dict set tables $key $rows
  if {![dict exists $plain $key]} {
    fail "$key has no margin without derates"
  }
  set shift [expr {($value - [dict get $plain $key]) * 1e9}]
  if {abs($shift) > abs($largest)} {
    set largest $shift
  }
}

# Rewrite of the view's scalar checks
if {[catch {open $liberty_file} stream]} {
  fail "cannot read $liberty_file"
}
set lines [split [read $stream] \n]
close $stream
set related_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set related_ports [get_full_name $source] [get_name $clock]
  }
}
set output {}
set template_written 0
set pin ""
set related ""
set timing_type ""
set replaced 0
set worst_mismatch 0.0
set used {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {!$template_written && [regexp {^  (type|cell) ?\(} $line]} {
    lappend output "  lu_table_template(check_template) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $slews {, }]\");" \
      "    index_2(\"[join $slews {, }]\");" \
      "  \}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> pin]} {
    set related ""
    set timing_type ""
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set timing_type ""
  } elseif {[regexp {^\s*related_pin : "?([^";]+)"?;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> timing_type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition]} {
    if {![regexp {^(setup|hold)_(rising|falling)$} $timing_type -> role edge]} {
      fail "$liberty_file: a $transition constraint of $pin under timing type '$timing_type'"
    }
    if {![dict exists $related_ports $related]} {
      fail "$liberty_file: $pin is checked against $related, which no clock starts from"
    }
    set key [list $pin [dict get $related_ports $related] [expr {$edge eq "rising" ? "rise" : "fall"}] \
      [expr {$role eq "setup" ? "max" : "min"}] $transition]
    set value_line [lindex $lines [expr {$index + 1}]]
    if {![regexp {values\("([-0-9.eE]+)"\)} $value_line -> written] || ![regexp {^\s*\}$} [lindex $lines [expr {$index + 2}]]]} {
      fail "$liberty_file: cannot read the $transition constraint of $pin at line [expr {$index + 1}]"
    }
    if {![dict exists $tables $key]} {
      fail "$liberty_file: no margin was found for $key"
    }
    set mismatch [expr {[dict get $plain $key] * 1e9 - $written}]
    if {abs($mismatch) > abs($worst_mismatch)} {
      set worst_mismatch $mismatch
    }
    lappend output "$indent${transition}_constraint(check_template) \{"
    set rows [dict get $tables $key]
    lappend output "$indent  values([join $rows ", \\\n$indent    "]);" "$indent\}"
    dict set used $key 1
    incr replaced
    incr index 2
    continue
  }
  lappend output $line
}
if {!$template_written} {
  fail "$liberty_file: no place for the table template"
}

# The writer rounds to 10 fs, so more than half a picosecond means that this session timed something else
if {abs($worst_mismatch) > 0.0005} {
  fail "margins without derates differ from the view's by up to [format %.4f $worst_mismatch] ns"
}
dict for {key value} $tables {
  if {![dict exists $used $key]} {
    fail "$liberty_file has no check for $key"
  }
}

set stream [open $liberty_file.new w]
puts -nonewline $stream [join $output \n]
close $stream
file rename -force $liberty_file.new $liberty_file
puts [format "VIEW-CHECKS-DONE %d constraints, largest shift from the derates %+.4f ns, slews add within %.4f ns, writer matched within %.5f ns" \
  $replaced $largest $cross [expr {abs($worst_mismatch)}]]
