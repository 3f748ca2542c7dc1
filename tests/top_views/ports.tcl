# Port paths of a level, on its own timing view in a one-instance netlist or on its netlist as sign-off times it
set model $::env(PORTS_MODEL)
set level $::env(PORTS_LEVEL)
set report_dir $::env(PORTS_REPORT_DIR)

proc fail {message} {
  puts "PORTS-FAIL $message"
  exit 1
}

foreach lib $::env(PORTS_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "liberty: $lib: $message"
  }
}
if {[catch {read_verilog $::env(PORTS_VERILOG)} message]} {
  fail "netlist: $::env(PORTS_VERILOG): $message"
}
set top [expr {$model eq "views" ? "${level}_chip" : $level}]
if {[catch {link_design -no_black_boxes $top} message]} {
  fail "link: $message"
}
if {$model eq "views"} {
  set block [get_cells -quiet u_block]
  if {$block eq "" || [get_property $block ref_name] ne $level || ![$block is_leaf]} {
    fail "link: u_block is not linked to the timing view of $level"
  }
} else {
  if {[catch {read_spef $::env(PORTS_SPEF)} message]} {
    fail "parasitics: $::env(PORTS_SPEF): $message"
  }
}

# The mode's SDC, with every port delay counted from the edge at the clock pin, as chip timing on the view
# counts it: the register nearest the mean arrival, from which sign-off counts them, is inside the view
set stream [open $::env(PORTS_SDC)]
set text [read $stream]
close $stream
set kit_source "source /opt/signoff/sdc.tcl"
if {[string first $kit_source\n $text] < 0} {
  fail "constraints: $::env(PORTS_SDC) does not source the kit's at_mean_arrival as '$kit_source'"
}
set sdc_file $report_dir/constraints.sdc
set stream [open $sdc_file w]
puts -nonewline $stream [string map [list $kit_source\n "$kit_source\nproc at_mean_arrival {clock} { return \[list -clock \$clock\] }\n"] $text]
close $stream
set ::clock_tree_built 1
if {[catch {source $sdc_file} message]} {
  fail "constraints: $sdc_file: $message"
}

if {$model eq "signoff"} {
  source [file join [file dirname [info script]] .. scaled_rc annotation.tcl]
  set problem [annotation_verdict $report_dir/annotation.rpt $::env(PORTS_MAX_UNANNOTATED) PORTS-ANNOTATION]
  if {$problem ne ""} {
    fail "parasitics: $problem"
  }
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# Worst slack of each port, check and clock: into the block by capture clock, out of it by launch clock
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set stream [open $report_dir/ports.txt w]
puts $stream "# check direction port clock slack_ns far_end"
set count 0
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst {}
  # A view's input pin holds one check for each clock, so each clock is searched on its own. A bound whose
  # path case analysis stops short of every register ends with no clock, and no check.
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    foreach clock [all_clocks] {
      foreach end [find_timing_paths -path_delay $side -from $port -to $clock -group_path_count 1000000 \
        -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        set key [list in $name [get_name [$end target_clk]]]
        set slack [$end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [get_full_name [$end pin]]]
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach end [find_timing_paths -path_delay $side -from $clock -to $port -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set key [list out $name [get_name $clock]]
        set slack [$end slack]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [get_full_name [[[$end path] start_path] pin]]]
        }
      }
    }
  }
  dict for {key entry} $worst {
    lassign $key direction port clock
    puts $stream "$check $direction $port $clock [ns [lindex $entry 0]] [lindex $entry 1]"
    incr count
  }
}
close $stream
if {!$count} {
  fail "paths: no constrained port path"
}
puts "PORTS-PATHS $count"
puts "PORTS-DONE"
