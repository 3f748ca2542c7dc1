# Input checks and clock-to-output arcs of a timing view, timed again with derates, pin slews and modes

# write_timing_model puts the SDC's derates aside and times every pin from an ideal edge, and the top can
# neither derate a setup or hold value nor see the slew behind it. The input checks are timed again the
# way the writer does, with the derates on, and write them back as tables of clock and data slew. The
# clock tree and output arcs stay as written: the top derates them itself.
#
# An input that the SDC bounds by set_max_delay -ignore_clock_latency (the raw reset) is checked inside the
# partition without its clock latency, but the writer takes the latency off its setup value all the same, so
# that a top which bounds the same wire with latency ignored read it about 1.9 ns better than flat timing.
# Its setup value is written as the bound counts it: the path to the register and the register's check.
#
# The view serves both sign-off modes, but the flow's SDC leaves the mode input (VIEW_CONDITION, test_mode)
# free, so the writer takes each check's worst over both: in functional mode the raw reset reaches only the
# synchroniser, yet the view gave it the test mode's path to every register, 2.5 ns longer. A check that
# differs between the two values of the mode input is written twice, under 'when' conditions, which the top's
# case analysis on that input selects.
#
# The writer's clock-to-output arcs are tables of load alone, timed from a sharp edge at the clock pin, where
# the top's leaf gives the pin 0.1 to 0.2 ns of slew: the view's partition latency was then 50 ps short of
# flat timing's at the slow corner. They are timed again, without derates as the writer times them, as
# tables of clock pin slew and load, each path's late arrival; the transition tables stay as written.

proc fail {message} {
  puts "VIEW-CHECKS-FAIL $message"
  exit 1
}

set log_file $::env(VIEW_LOG)
# Pin slews of the tables (ns). The top drove some partition inputs with up to 0.96 ns of slew, and a table
# that ended at 0.4 ns, extrapolated that far, read a delay cell's setup 67 ps long. In the fifth clean run's ECO
# databases a scan input came with 1.25 ns, and the straight line from 0.8 to 1.6 ns read its buffer's check
# 10.7 ps short; with a point at 1.2 ns it agrees within 7.5 ps.
set slews {0.0 0.05 0.1 0.2 0.4 0.8 1.2 1.6}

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
set unlatched_ports {}
foreach line [split $constraints \n] {
  if {![regexp {^\s*(set_input_delay|set_output_delay|set_load)\s} $line]} {
    lappend kept $line
  }
  if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]} {
    if {[regexp {\s-(to|through|rise_to|fall_to)\s} $line] ||
        ![regexp {\s-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
      fail "cannot read the bound '$line' in $inputs(read_sdc)"
    }
    set unlatched_ports [concat $unlatched_ports $names]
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

# Inputs from one virtual edge, outputs to it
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
set clocks [all_clocks]
create_clock -name view_input -period [get_property [lindex $clocks 0] period]
set_input_delay 0 -clock view_input $data_ports
set_output_delay 0 -clock view_input [all_outputs]

# The mode input, if any
set condition ""
if {[info exists ::env(VIEW_CONDITION)] && $::env(VIEW_CONDITION) ne ""} {
  set condition $::env(VIEW_CONDITION)
  if {[llength [get_ports -quiet $condition]] != 1 || [get_property [get_ports $condition] direction] ne "input"} {
    fail "the mode input $condition is not an input port"
  }
}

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
          if {$side eq "max" && $name in $::unlatched_ports} {
            if {![$end is_path_delay]} {
              fail "$name is bounded with clock latency ignored, but its path to [get_full_name [$end pin]] is not under that bound"
            }
            set latency 0.0
          }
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

proc set_condition {value} {
  if {$::condition eq ""} return
  if {$value eq ""} {
    unset_case_analysis [get_ports $::condition]
  } else {
    set_case_analysis $value [get_ports $::condition]
  }
}

# Derated sweeps, one slew moved at a time, as tables of clock slew against data slew. The tables add the two
# effects, which is checked at one point with both slews moved.
proc check_tables {label} {
  set_slews 0 0
  set base [margins]
  if {![dict size $base]} {
    fail "no input reaches a timing check ($label)"
  }
  foreach slew [lrange $::slews 1 end] {
    set_slews $slew 0
    set by_clock($slew) [margins]
    set_slews 0 $slew
    set by_data($slew) [margins]
  }
  set by_clock(0.0) $base
  set by_data(0.0) $base
  set middle [lindex $::slews 2]
  set_slews $middle $middle
  set both [margins]
  dict for {key value} $both {
    set sum [expr {[dict get $by_clock($middle) $key] + [dict get $by_data($middle) $key] - [dict get $base $key]}]
    set ::cross [expr {max($::cross, abs($value - $sum) * 1e9)}]
  }
  set tables {}
  dict for {key value} $base {
    set rows {}
    foreach clock $::slews {
      set row {}
      foreach data $::slews {
        foreach sweep [list by_clock($clock) by_data($data)] {
          if {![dict exists [set $sweep] $key]} {
            fail "$key has no margin at slew $clock, $data ($label)"
          }
        }
        set entry [expr {([dict get $by_clock($clock) $key] + [dict get $by_data($data) $key] - $value) * 1e9}]
        lappend row [format %.5f $entry]
      }
      lappend rows "\"[join $row ,]\""
    }
    dict set tables $key [list $value $rows]
  }
  set_slews 0 0
  return $tables
}

set cross 0.0
set tables(free) [check_tables free]
set conditional {}
if {$condition ne ""} {
  foreach value {0 1} {
    set_condition $value
    set tables($value) [check_tables "$condition = $value"]
  }
  set_condition ""
  # A check is conditional where the two modes differ by more than the writer's rounding, or where it is
  # timed in one mode only
  dict for {key entry} $tables(free) {
    set values {}
    foreach value {0 1} {
      if {[dict exists $tables($value) $key]} {
        lappend values [lindex [dict get $tables($value) $key] 0]
      }
    }
    if {[llength $values] == 1 || ([llength $values] == 2 && abs([lindex $values 0] - [lindex $values 1]) > 1e-12)} {
      dict set conditional [lrange $key 0 1] 1
    }
  }
}
if {$cross > 0.003} {
  fail "clock and data slews do not add: [format %.4f $cross] ns apart"
}

# The same margins without derates must be the writer's own values
unset_timing_derate
set plain [margins]
set largest 0.0
dict for {key entry} $tables(free) {
  if {![dict exists $plain $key]} {
    fail "$key has no margin without derates"
  }
  set shift [expr {([lindex $entry 0] - [dict get $plain $key]) * 1e9}]
  if {abs($shift) > abs($largest)} {
    set largest $shift
  }
}

# Clock-to-output arcs without derates, by clock pin slew and by the load points of each pin's own table
if {[catch {open $liberty_file} stream]} {
  fail "cannot read $liberty_file"
}
set lines [split [read $stream] \n]
close $stream
set load_points {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> pin]} continue
  if {[regexp {^\s*cell_(rise|fall)\(template_\d+\) \{} $line]} {
    set reading $pin
  } elseif {[info exists reading] && [regexp {index_1\("([^"]+)"\)} $line -> points]} {
    set points [lmap point [split $points ,] {string trim $point}]
    if {[dict exists $load_points $reading] && [dict get $load_points $reading] ne $points} {
      fail "$liberty_file: the rise and fall arcs of $reading have different load points"
    }
    dict set load_points $reading $points
    unset reading
  }
}
if {![dict size $load_points]} {
  fail "$liberty_file has no clock-to-output arcs"
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[dict exists $load_points $name]} {
    lappend outputs $port
    if {[llength [dict get $load_points $name]] != [llength [dict get $load_points [get_full_name [lindex $outputs 0]]]]} {
      fail "$liberty_file: $name has [llength [dict get $load_points $name]] load points"
    }
  }
}
set point_count [llength [dict get $load_points [get_full_name [lindex $outputs 0]]]]
proc arrivals {side} {
  set found {}
  foreach transition {rise fall} {
    foreach clock $::clocks {
      set ends [find_timing_paths -path_delay $side -from $clock -${transition}_to $::outputs -group_path_count 1000000 \
        -endpoint_path_count 1]
      foreach end $ends {
        if {[$end is_unconstrained]} continue
        set key [list [get_full_name [$end pin]] [get_name $clock] $transition]
        set arrival [$end data_arrival_time]
        if {![dict exists $found $key] || ($side eq "max" ? $arrival > [dict get $found $key] : $arrival < [dict get $found $key])} {
          dict set found $key $arrival
        }
      }
    }
  }
  return $found
}
# The writer's tables hold the output stage against a lumped load; the clock pin's slew moves the clock tree
# ahead of it, which is added to each table as the change of the late arrival from a sharp edge
set arcs {}
set early_late 0.0
foreach slew $slews {
  set_input_transition $slew [get_ports $clock_ports]
  dict for {key arrival} [arrivals max] {
    dict set arcs $key $slew $arrival
  }
  if {$slew == 0.0} {
    dict for {key arrival} [arrivals min] {
      set early_late [expr {max($early_late, ([dict get $arcs $key $slew] - $arrival) * 1e9)}]
    }
  }
}
set_input_transition 0 [get_ports $clock_ports]

# Rewrite of the view, a timing group at a time
proc check_lines {indent transition key entry} {
  set lines [list "$indent${transition}_constraint(check_template) \{"]
  lappend lines "$indent  values([join [lindex $entry 1] ", \\\n$indent    "]);" "$indent\}"
  return $lines
}
set related_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    dict set related_ports [get_full_name $source] [get_name $clock]
  }
}
set output {}
set template_written 0
set pin ""
set replaced 0
set unlatched 0
set conditioned 0
set rewritten_arcs 0
set worst_mismatch 0.0
set largest_slew_shift 0.0
set used {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {!$template_written && [regexp {^  (type|cell) ?\(} $line]} {
    lappend output "  lu_table_template(check_template) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $slews {, }]\");" \
      "    index_2(\"[join $slews {, }]\");" \
      "  \}" \
      "  lu_table_template(output_template) \{" \
      "    variable_1 : input_net_transition;" \
      "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $slews {, }]\");" \
      "    index_2(\"[join [dict get $load_points [get_full_name [lindex $outputs 0]]] {, }]\");" \
      "  \}"
    set template_written 1
  }
  if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> pin]} {
    lappend output $line
    continue
  }
  if {![regexp {^(\s*)timing\(\) \{$} $line -> group_indent]} {
    lappend output $line
    continue
  }
  # One timing group, up to its closing brace
  set group [list $line]
  while {[incr index] < [llength $lines]} {
    set line [lindex $lines $index]
    lappend group $line
    if {$line eq "$group_indent\}"} break
  }
  set related ""
  set timing_type ""
  foreach line $group {
    regexp {^\s*related_pin : "?([^";]+)"?;} $line -> related
    regexp {^\s*timing_type : (\S+);} $line -> timing_type
  }
  if {[regexp {^(setup|hold)_(rising|falling)$} $timing_type -> role edge]} {
    if {![dict exists $related_ports $related]} {
      fail "$liberty_file: $pin is checked against $related, which no clock starts from"
    }
    set clock [dict get $related_ports $related]
    set side [expr {$role eq "setup" ? "max" : "min"}]
    set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
    set variants free
    if {[dict exists $conditional [list $pin $clock]]} {
      set variants {0 1}
      incr conditioned
    }
    foreach variant $variants {
      set emitted {}
      set kept_any 0
      for {set line_index 0} {$line_index < [llength $group]} {incr line_index} {
        set line [lindex $group $line_index]
        if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent transition]} {
          set key [list $pin $clock $edge $side $transition]
          set value_line [lindex $group [expr {$line_index + 1}]]
          if {![regexp {values\("([-0-9.eE]+)"\)} $value_line -> written] || ![regexp {^\s*\}$} [lindex $group [expr {$line_index + 2}]]]} {
            fail "$liberty_file: cannot read the $transition constraint of $pin"
          }
          if {![dict exists $tables(free) $key]} {
            fail "$liberty_file: no margin was found for $key"
          }
          if {$variant eq [lindex $variants 0]} {
            if {$pin in $unlatched_ports && $role eq "setup"} {
              incr unlatched
            } else {
              set mismatch [expr {[dict get $plain $key] * 1e9 - $written}]
              if {abs($mismatch) > abs($worst_mismatch)} {
                set worst_mismatch $mismatch
              }
            }
          }
          incr line_index 2
          dict set used $key 1
          if {![dict exists $tables($variant) $key]} continue
          set emitted [concat $emitted [check_lines $indent $transition $key [dict get $tables($variant) $key]]]
          set kept_any 1
          incr replaced
          continue
        }
        lappend emitted $line
        if {$variant ne "free" && [regexp {^(\s*)timing_type : } $line -> indent]} {
          set term [expr {$variant ? $condition : "!$condition"}]
          lappend emitted "${indent}when : \"$term\";" "${indent}sdf_cond : \"$term\";"
        }
      }
      if {$kept_any} {
        set output [concat $output $emitted]
      }
    }
    continue
  }
  if {$timing_type in {rising_edge falling_edge} && [dict exists $related_ports $related] && [dict exists $load_points $pin]} {
    set clock [dict get $related_ports $related]
    for {set line_index 0} {$line_index < [llength $group]} {incr line_index} {
      set line [lindex $group $line_index]
      if {[regexp {^(\s*)cell_(rise|fall)\(template_\d+\) \{} $line -> indent transition]} {
        set key [list $pin $clock $transition]
        if {![dict exists $arcs $key]} {
          fail "$liberty_file: no clock-to-output arrival was found for $key"
        }
        set value_line [lindex $group [expr {$line_index + 2}]]
        if {![regexp {values\("([^"]+)"\)} $value_line -> written] || ![regexp {^\s*\}$} [lindex $group [expr {$line_index + 3}]]]} {
          fail "$liberty_file: cannot read the $transition arc of $pin"
        }
        set written [split $written ,]
        if {[llength $written] != $point_count} {
          fail "$liberty_file: the $transition arc of $pin has [llength $written] values"
        }
        set rows {}
        foreach slew $slews {
          set added [expr {([dict get $arcs $key $slew] - [dict get $arcs $key 0.0]) * 1e9}]
          set largest_slew_shift [expr {max($largest_slew_shift, $added)}]
          lappend rows "\"[join [lmap value $written {format %.5f [expr {$value + $added}]}] ,]\""
        }
        lappend output "${indent}cell_$transition\(output_template) \{" \
          "$indent  index_1(\"[join $slews {, }]\");" \
          "$indent  index_2(\"[join [dict get $load_points $pin] {, }]\");" \
          "$indent  values([join $rows ", \\\n$indent    "]);" "$indent\}"
        incr line_index 3
        incr rewritten_arcs
        continue
      }
      lappend output $line
    }
    continue
  }
  set output [concat $output $group]
}
if {!$template_written} {
  fail "$liberty_file: no place for the table templates"
}

# The writer rounds to 10 fs, so more than half a picosecond means that this session timed something else
if {abs($worst_mismatch) > 0.0005} {
  fail "margins without derates differ from the view's by up to [format %.4f $worst_mismatch] ns"
}
dict for {key entry} $tables(free) {
  if {![dict exists $used $key]} {
    fail "$liberty_file has no check for $key"
  }
}
dict for {key entry} $arcs {
  if {![dict exists $load_points [lindex $key 0]]} {
    fail "$liberty_file has no clock-to-output arc for $key"
  }
}
if {[llength $unlatched_ports] && !$unlatched} {
  fail "$liberty_file has no setup check on [join $unlatched_ports {, }], which the SDC bounds with clock latency ignored"
}

set stream [open $liberty_file.new w]
puts -nonewline $stream [join $output \n]
close $stream
file rename -force $liberty_file.new $liberty_file
puts [format "VIEW-CHECKS-DONE %d constraints (%d without clock latency, %d pins under %s), %d clock-to-output arcs (up to %.1f ps later at %.2f ns of clock slew), largest shift from the derates %+.4f ns, slews add within %.4f ns, writer matched within %.5f ns, early and late arcs apart by up to %.1f ps" \
  $replaced $unlatched $conditioned [expr {$condition eq "" ? "no mode input" : $condition}] $rewritten_arcs \
  [expr {$largest_slew_shift * 1000}] [lindex $slews end] $largest $cross [expr {abs($worst_mismatch)}] [expr {$early_late * 1000}]]
