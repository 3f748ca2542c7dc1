# Flat timing of acq_engine with its four acq_channel partitions, one mode and one corner a session
set report_dir $::env(FLAT_REPORT_DIR)
set check $::env(FLAT_CHECK)
set instances $::env(FLAT_INSTANCES)
set max_unannotated $::env(FLAT_MAX_UNANNOTATED)
set min_max [expr {$check eq "setup" ? "max" : "min"}]

proc fail {message} {
  puts "FLAT-FAIL $message"
  exit 1
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# Libraries and netlists
foreach lib $::env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "liberty: $lib: $message"
  }
}

foreach netlist [list $::env(FLAT_CHANNEL_VERILOG) $::env(FLAT_ENGINE_VERILOG)] {
  if {[catch {read_verilog $netlist} message]} {
    fail "netlist: $netlist: $message"
  }
}
# A cell that no library or netlist defines stops the link instead of becoming a black box
if {[catch {link_design -no_black_boxes acq_engine} message] || [catch {get_cells *} cells] || $cells eq ""} {
  fail "link: acq_engine did not link"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "acq_channel" || [$cell is_leaf]} {
    fail "link: $instance is not a linked acq_channel netlist"
  }
}

# Parasitics: one SPEF, the partition's under each placement and joined to the top's nets at its pins
if {[catch {read_spef $::env(FLAT_SPEF)} message]} {
  fail "parasitics: $::env(FLAT_SPEF): $message"
}

# Constraints of the top, as sign-off reads them after the tree
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  fail "constraints: $::env(FLAT_SDC): $message"
}

# Annotation
source [file join [file dirname [info script]] .. scaled_rc annotation.tcl]
set problem [annotation_verdict $report_dir/annotation.rpt $max_unannotated FLAT-ANNOTATION]
if {$problem ne ""} {
  fail "parasitics: $problem"
}

# Slack over the whole hierarchy
set worst [sta::worst_slack_cmd $min_max]
set total [sta::total_negative_slack_cmd $min_max]
set failing [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
puts "FLAT-SLACK $check [ns $worst] [ns $total] [llength $failing]"
set worst_paths {}
foreach end [find_timing_paths -path_delay $min_max -sort_by_slack -group_path_count 5 -endpoint_path_count 1] {
  lappend worst_paths [list [ns [$end slack]] [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
}
foreach path [lrange [lsort -real -index 0 $worst_paths] 0 4] {
  puts "FLAT-WORST [join $path]"
}
report_checks -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $report_dir/$check.rpt

# Clock arrival at every register, SRAM clock pins apart. The arrival is the mean of early and late,
# as for the sign-off port skew.
set arrivals [::clock_arrival::latencies]
if {![dict exists $arrivals clk_core]} {
  fail "clocks: clk_core reaches no register"
}
set arrival_of {}
set sram_arrivals {}
dict for {pin corners} [dict get $arrivals clk_core] {
  set arrival [sta::time_sta_ui [lindex [dict values $corners] 0]]
  if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]} {
    lappend sram_arrivals $arrival
  } else {
    dict set arrival_of [get_full_name [$pin instance]] $arrival
  }
}
proc level_of {name} {
  foreach instance $::instances {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return top
}
set by_level {}
dict for {register arrival} $arrival_of {
  dict lappend by_level [level_of $register] $arrival
  dict lappend by_level all $arrival
}
set mean [expr {[tcl::mathop::+ {*}[dict get $by_level all]] / [llength [dict get $by_level all]]}]
foreach level [concat all top $instances] {
  if {![dict exists $by_level $level]} {
    fail "clocks: clk_core reaches no register in $level"
  }
  set values [dict get $by_level $level]
  set level_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "FLAT-ARRIVAL %s %d %.4f %.4f %.4f" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] $level_mean [tcl::mathfunc::max {*}$values]]
}
if {[llength $sram_arrivals]} {
  puts [format "FLAT-ARRIVAL srams %d %.4f %.4f %.4f" [llength $sram_arrivals] [tcl::mathfunc::min {*}$sram_arrivals] \
    [expr {[tcl::mathop::+ {*}$sram_arrivals] / [llength $sram_arrivals]}] [tcl::mathfunc::max {*}$sram_arrivals]]
}

# Paths across each partition boundary, into it and out of it
set file [open $report_dir/crossing_$check.txt w]
puts $file "# slack_ns launch_arrival_ns capture_arrival_ns skew_ns startpoint endpoint"
set boundary_registers {}
foreach instance $instances {
  set crossing {}
  set ends [find_timing_paths -path_delay $min_max -through [get_pins $instance/*] -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set slack [ns [$end slack]]
    set start_pin [[[$end path] start_path] pin]
    set start [get_full_name $start_pin]
    set stop [get_full_name [$end pin]]
    set launch [get_full_name [$start_pin instance]]
    set capture [get_full_name [[$end pin] instance]]
    set direction [expr {[level_of $capture] eq $instance ? "in" : "out"}]
    set launch_arrival [expr {[dict exists $arrival_of $launch] ? [dict get $arrival_of $launch] : ""}]
    set capture_arrival [expr {[dict exists $arrival_of $capture] ? [dict get $arrival_of $capture] : ""}]
    set clocked [expr {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])}]
    set skew "-"
    if {$clocked && $launch_arrival ne "" && $capture_arrival ne ""} {
      set skew [format %.4f [expr {$capture_arrival - $launch_arrival}]]
      dict lappend crossing $direction,skews $skew
    }
    if {$clocked} {
      foreach register [list $launch $capture] {
        if {[dict exists $arrival_of $register]} {
          dict set boundary_registers $register [dict get $arrival_of $register]
        }
      }
    }
    puts $file [format "%s %s %s %s %s %s" $slack \
      [expr {$launch_arrival eq "" ? "-" : [format %.4f $launch_arrival]}] \
      [expr {$capture_arrival eq "" ? "-" : [format %.4f $capture_arrival]}] $skew $start $stop]
    dict incr crossing $direction,count
    dict incr crossing $direction,misses [expr {$slack < 0}]
    if {![dict exists $crossing $direction,worst]} {
      dict set crossing $direction,worst [list $slack $start $stop]
    }
  }
  foreach direction {in out} {
    if {![dict exists $crossing $direction,count]} {
      fail "crossing: no timed path crosses the boundary of $instance going $direction"
    }
    set skews [expr {[dict exists $crossing $direction,skews] ? [dict get $crossing $direction,skews] : 0}]
    puts [format "FLAT-CROSSING %s %s %d %d %s %.4f %.4f %s %s" $instance $direction \
      [dict get $crossing $direction,count] [dict get $crossing $direction,misses] [lindex [dict get $crossing $direction,worst] 0] \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] {*}[lrange [dict get $crossing $direction,worst] 1 2]]
  }
}
close $file
report_checks -path_delay $min_max -through [get_pins [lmap instance $instances { string cat $instance /* }]] \
  -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} \
  -digits 3 > $report_dir/crossing_$check.rpt

# Registers at the partition boundaries and at the top's ports, against the flat mean. Port registers
# are taken as sign-off takes them: captures from inputs under a clock check, and launches into outputs.
set inputs [all_inputs -no_clocks]
foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
  set register [get_full_name [[$end pin] instance]]
  if {[dict exists $arrival_of $register]} {
    dict set boundary_registers $register [dict get $arrival_of $register]
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  set register [get_full_name [$pin instance]]
  if {[dict exists $arrival_of $register]} {
    dict set boundary_registers $register [dict get $arrival_of $register]
  }
}

# Sign-off bar for a level with macros: 3% of the period or 0.5 ns, whichever is larger
set skew_limit [expr {max(0.03 * [get_property [get_clocks clk_core] period], 0.5)}]
if {![dict size $boundary_registers]} {
  fail "clocks: no register found on a boundary or port path"
}
set over 0
set farthest ""
set farthest_offset -1.0
set listing [open $report_dir/boundary_registers.txt w]
puts $listing "# Boundary and port registers: clk_core arrival (ns), offset from the flat mean [format %.3f $mean] ns, register"
dict for {register arrival} $boundary_registers {
  set offset [expr {abs($arrival - $mean)}]
  puts $listing [format "%.3f %+.3f %s" $arrival [expr {$arrival - $mean}] $register]
  if {$offset > $skew_limit} {
    incr over
  }
  if {$offset > $farthest_offset} {
    set farthest_offset $offset
    set farthest $register
  }
}
close $listing
puts [format "FLAT-PORT-SKEW %.4f %.4f %.4f %d %d %.4f %s" $mean $skew_limit $farthest_offset $over \
  [dict size $boundary_registers] [dict get $arrival_of $farthest] $farthest]
puts "FLAT-DONE"
