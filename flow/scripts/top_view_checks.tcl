# The top's timing views, timed again as the partition's are

# The final SDC holds test_mode at 0, so the flow's writer gives the functional view alone, while in test mode
# the AXI and sample registers take clk_core through the test clock muxes. A second view is written here with
# test_mode at 1, by the flow's own session replayed from its log. Each view then goes through the partition's
# session (view_checks.tcl) with the mode held, and the two are joined: a timing group that differs between the
# modes, or that one of them lacks, is kept under a 'when' condition on the mode input.
#
# The partition's session reads a bound with clock latency ignored only from a plain port list, and launches
# every input from one virtual clock with the first clock's period, counting a check's data delay from the
# start of the path. Against a clock of another period the timer launches at a later edge, which then counts
# as delay. Its SDC therefore gets the reset bounds one port a line, leaves out the bounds between clk_fe and
# clk_core (no port path starts from a clock) and gives every clock the longest period. None of this moves a
# check or an arc: the writer launches from an unclocked input, and the session still compares its values
# with the writer's.

proc fail {message} {
  puts "VIEW-CHECKS-FAIL $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set log_file $::env(VIEW_LOG)
if {![info exists ::env(VIEW_CONDITION)] || $::env(VIEW_CONDITION) eq ""} {
  fail "no mode input: the top's views are written under conditions on VIEW_CONDITION"
}
set condition $::env(VIEW_CONDITION)
set threads [sta::thread_count]

# Inputs of the view session, replayed from its log
if {[catch {open $log_file} stream]} {
  fail "cannot read $log_file"
}
set log_lines [split [read $stream] \n]
close $stream
set libraries {}
set scene ""
set session {}
foreach line $log_lines {
  if {[regexp {^read_liberty (?:-corner \S+ )?(\S+)$} $line -> file]} {
    lappend libraries $file
    lappend session $line
  } elseif {[regexp {^(read_db|read_sdc|read_spef) (\S+)$} $line -> command file]} {
    set inputs($command) $file
    lappend session $line
  } elseif {[regexp {^source \S+$} $line]} {
    lappend session $line
  } elseif {[regexp {^write_timing_model (?:-scene (\S+) )?(\S+)$} $line -> scene file]} {
    set liberty_file $file
  }
}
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
set view_name [file tail $liberty_file]
set work [file join [file dirname $log_file] [file rootname $view_name]_checks]
file delete -force $work
foreach value {0 1} {
  file mkdir [file join $work $value]
}

# Bounds with clock latency ignored, read by a parser of their own
set parser [interp create -safe]
$parser eval {
  proc objects {kind names} {
    return [lmap name $names {string cat $kind : $name}]
  }
  proc get_ports {args} { objects port [lindex $args end] }
  proc get_clocks {args} { objects clock [lindex $args end] }
  proc get_pins {args} { objects pin [lindex $args end] }
  proc set_max_delay {args} {
    set bound {ignore 0 from {} to {} value {} other {}}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -ignore_clock_latency { dict set bound ignore 1 }
        -from - -to { dict set bound [string range $word 1 end] [concat {*}[lindex $args [incr index]]] }
        default {
          if {[string match -* $word]} {
            dict lappend bound other $word
          } else {
            dict set bound value $word
          }
        }
      }
    }
    return $bound
  }
}

if {[catch {open $inputs(read_sdc)} stream]} {
  fail "cannot read $inputs(read_sdc)"
}
set sdc_lines [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream
set case_lines 0
set unlatched_ports {}
set clock_bounds 0
set periods {}
foreach line $sdc_lines {
  if {[regexp {^\s*create_generated_clock\s} $line]} {
    fail "$inputs(read_sdc) has a generated clock, whose period the checks' SDC cannot set: '$line'"
  }
  if {[regexp {^\s*create_clock\s.*-period\s+([0-9.]+)} $line -> period]} {
    lappend periods $period
  }
}
if {![llength $periods]} {
  fail "$inputs(read_sdc) has no clock"
}
set longest [tcl::mathfunc::max {*}$periods]
foreach value {0 1} {
  set writer_sdc($value) {}
  set checks_sdc($value) {}
}
foreach line $sdc_lines {
  if {[regexp "^\\s*set_case_analysis\\s+\\S+\\s+\\\[get_ports\\s+\\{?$condition\\}?\\\]\\s*\$" $line]} {
    incr case_lines
    foreach value {0 1} {
      lappend writer_sdc($value) "set_case_analysis $value \[get_ports {$condition}\]"
      lappend checks_sdc($value) "set_case_analysis $value \[get_ports {$condition}\]"
    }
    continue
  }
  foreach value {0 1} {
    lappend writer_sdc($value) $line
  }
  if {[regexp {^\s*create_clock\s} $line]} {
    regsub {\s-waveform\s+\{[^\}]*\}} $line "" line
    regsub {\s-period\s+[0-9.]+} $line " -period $longest" line
    foreach value {0 1} {
      lappend checks_sdc($value) $line
    }
    continue
  }
  if {![regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]} {
    foreach value {0 1} {
      lappend checks_sdc($value) $line
    }
    continue
  }
  if {[catch {$parser eval $line} bound] || [llength [dict get $bound other]] || [dict get $bound value] eq ""} {
    fail "cannot read the bound '$line' in $inputs(read_sdc)"
  }
  set from_kinds [lsort -unique [lmap object [dict get $bound from] {lindex [split $object :] 0}]]
  set to_kinds [lsort -unique [lmap object [dict get $bound to] {lindex [split $object :] 0}]]
  if {$from_kinds eq "port" && ![llength $to_kinds]} {
    foreach object [dict get $bound from] {
      set port [lindex [split $object :] 1]
      lappend unlatched_ports $port
      foreach value {0 1} {
        lappend checks_sdc($value) "set_max_delay -ignore_clock_latency [dict get $bound value] -from \[get_ports {$port}\]"
      }
    }
  } elseif {$from_kinds eq "clock" && $to_kinds eq "clock"} {
    incr clock_bounds
  } else {
    fail "the bound '$line' in $inputs(read_sdc) is neither from ports alone nor between clocks"
  }
}
interp delete $parser
if {$case_lines != 1} {
  fail "$inputs(read_sdc) sets $condition by case analysis $case_lines times, not once"
}
if {![llength $unlatched_ports]} {
  fail "$inputs(read_sdc) bounds no reset port with clock latency ignored"
}

# One view a mode: the flow's writer gave the functional one, and the test one is written here by the flow's
# session replayed from its log, with the mode input at 1
foreach value {0 1} {
  set stream [open [file join $work $value writer.sdc] w]
  puts $stream [join $writer_sdc($value) \n]
  close $stream
  set stream [open [file join $work $value checks.sdc] w]
  puts $stream [join $checks_sdc($value) \n]
  close $stream
}
file copy $liberty_file [file join $work 0 $view_name]
set script [expr {$scene ne "" ? [list "define_corners $scene"] : {}}]
foreach line $session {
  if {[string match "read_sdc *" $line]} {
    set line "read_sdc [file join $work 1 writer.sdc]"
  }
  lappend script $line
}
lappend script "set_propagated_clock \[all_clocks\]" "set_clock_latency -source 0 \[all_clocks\]" \
  [string trim "write_timing_model [expr {$scene ne "" ? "-scene $scene" : ""}] [file join $work 1 $view_name]"]
set stream [open [file join $work 1 writer.tcl] w]
puts $stream [join $script \n]
close $stream

# The partition's session on each view, with the mode input held by the SDC. The functional one runs beside
# the test mode's writer and session, on half the threads each.
proc start_checks {value threads} {
  global work libraries inputs view_name here
  set replay {}
  foreach library $libraries {
    lappend replay "read_liberty $library"
  }
  lappend replay "read_db $inputs(read_db)" "read_sdc [file join $work $value checks.sdc]" \
    "read_spef $inputs(read_spef)" "write_timing_model [file join $work $value $view_name]"
  set stream [open [file join $work $value replay.log] w]
  puts $stream [join $replay \n]
  close $stream
  set ::env(VIEW_LOG) [file join $work $value replay.log]
  set ::env(VIEW_CONDITION) ""
  return [open "|openroad -no_init -no_splash -threads $threads -exit [file join $here view_checks.tcl] \
    > [file join $work $value view_checks.log] 2>@1" w]
}
set half [expr {max(1, $threads / 2)}]
set running(0) [start_checks 0 $half]
catch {exec openroad -no_init -no_splash -threads $half -exit [file join $work 1 writer.tcl] \
  > [file join $work 1 writer.log] 2>@1}
if {[file exists [file join $work 1 $view_name]]} {
  set running(1) [start_checks 1 $half]
}
foreach value {0 1} {
  if {[info exists running($value)]} {
    catch {close $running($value)}
  }
}
if {![file exists [file join $work 1 $view_name]]} {
  fail "the writer session with $condition = 1 wrote no view, see [file join $work 1 writer.log]"
}
foreach value {0 1} {
  set stream [open [file join $work $value view_checks.log]]
  set text [read $stream]
  close $stream
  if {![regexp -line {^VIEW-CHECKS-DONE (.*)$} $text -> summary($value)]} {
    set reason [expr {[regexp -line {^VIEW-CHECKS-FAIL (.*)$} $text -> message] ? $message : "no verdict"}]
    fail "$condition = $value: $reason, see [file join $work $value view_checks.log]"
  }
  puts "$condition = $value: $summary($value)"
}

# Timing groups of a view by pin, each under its related pin, type and sense
proc read_view {file} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set header {}
  set groups {}
  set pin ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*(pin|bus)\(} $line]} {
      set header_done 1
    }
    if {![info exists header_done]} {
      lappend header $line
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\) \{} $line -> pin]} continue
    if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} continue
    set group [list $line]
    while {[incr index] < [llength $lines]} {
      set line [lindex $lines $index]
      lappend group $line
      if {$line eq "$indent\}"} break
    }
    dict set groups $pin [group_key $group] $group
  }
  return [list $lines $header $groups]
}

proc group_key {group} {
  set key {}
  foreach attribute {related_pin timing_type timing_sense when} {
    set found ""
    foreach line $group {
      if {[regexp "^\\s*$attribute : \"?(\[^\";\]+)\"?;" $line -> found]} break
    }
    lappend key $found
  }
  return $key
}

proc conditional {group term} {
  set lines {}
  foreach line $group {
    lappend lines $line
    if {[regexp {^(\s*)timing_type : } $line -> indent]} {
      lappend lines "${indent}when : \"$term\";" "${indent}sdf_cond : \"$term\";"
    }
  }
  return $lines
}

lassign [read_view [file join $work 0 $view_name]] lines header(0) groups(0)
lassign [read_view [file join $work 1 $view_name]] - header(1) groups(1)
if {$header(0) ne $header(1)} {
  fail "the views with $condition at 0 and at 1 differ ahead of the cell, in their templates or units"
}
foreach value {0 1} {
  dict for {pin keyed} $groups($value) {
    dict for {key group} $keyed {
      if {[lindex $key 3] ne ""} {
        fail "the view with $condition = $value already has a condition on $pin ([lindex $key 3])"
      }
    }
  }
}

# Joined view: the functional view's lines, its timing groups kept, doubled or put under a condition, and the test
# mode's own groups at the end of each pin. The clock tree paths are kept as in functional mode: they give the
# insertion delay for the chip's tree and are part of no check or arc.
set output {}
set pin ""
set pin_indent ""
set counts {both 0 twice 0 functional 0 test 0 tree 0}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^(\s*)pin\("?([^")]+)"?\) \{} $line -> pin_indent pin]} {
    lappend output $line
    continue
  }
  if {$pin ne "" && $line eq "$pin_indent\}"} {
    if {[dict exists $groups(1) $pin]} {
      dict for {key group} [dict get $groups(1) $pin] {
        if {[dict exists $groups(0) $pin $key] || [string match *_clock_tree_path [lindex $key 1]]} continue
        set output [concat $output [conditional $group $condition]]
        dict incr counts test
      }
    }
    lappend output $line
    set pin ""
    continue
  }
  if {![regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    lappend output $line
    continue
  }
  set group [list $line]
  while {[incr index] < [llength $lines]} {
    set line [lindex $lines $index]
    lappend group $line
    if {$line eq "$indent\}"} break
  }
  if {$pin eq ""} {
    fail "$view_name: a timing group outside any pin"
  }
  set key [group_key $group]
  if {[string match *_clock_tree_path [lindex $key 1]]} {
    set output [concat $output $group]
    dict incr counts tree
  } elseif {![dict exists $groups(1) $pin $key]} {
    set output [concat $output [conditional $group !$condition]]
    dict incr counts functional
  } elseif {[dict get $groups(1) $pin $key] eq $group} {
    set output [concat $output $group]
    dict incr counts both
  } else {
    set output [concat $output [conditional $group !$condition] [conditional [dict get $groups(1) $pin $key] $condition]]
    dict incr counts twice
  }
}
if {![dict get $counts both] && ![dict get $counts twice]} {
  fail "$view_name: no timing group is common to both values of $condition"
}

set stream [open $liberty_file.new w]
puts -nonewline $stream [join $output \n]
close $stream
if {[catch {read_liberty $liberty_file.new} message]} {
  fail "the joined view does not read back: $message"
}
file rename -force $liberty_file.new $liberty_file
puts [format "VIEW-CHECKS-DONE %s at 0 and 1: %d timing groups the same in both modes, %d written twice under conditions, %d in functional mode only, %d in test mode only, %d clock tree paths from functional mode; %d reset ports bounded with clock latency ignored, %d bounds between clocks left out of the checks' SDC" \
  $condition [dict get $counts both] [dict get $counts twice] [dict get $counts functional] [dict get $counts test] \
  [dict get $counts tree] [llength $unlatched_ports] $clock_bounds]
