# Clock latency of the partition's registers from its clk_core port, one corner a session, written as
# records for tables.py
set records [open $::env(CLOCK_RECORDS) w]

source [file join [file dirname [info script]] common.tcl]

# Libraries, netlist and parasitics
foreach lib $::env(CLOCK_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "liberty: $lib: $message"
  }
}
if {[catch {read_verilog $::env(CLOCK_NETLIST)} message]} {
  fail "netlist: $::env(CLOCK_NETLIST): $message"
}
if {[catch {link_design -no_black_boxes acq_channel} message]} {
  fail "link: acq_channel did not link: $message"
}
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
  fail "parasitics: $::env(CLOCK_SPEF): $message"
}

# The partition's constraints without their driving cells, so that the clock edge is ideal at the
# clk_core port. On the top the port is driven by the top's tree, whose delay is in the pin's arrival.
set file [open $::env(CLOCK_SDC)]
set constraints [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set ::clock_tree_built 1
if {[catch {uplevel #0 $constraints} message]} {
  fail "constraints: $::env(CLOCK_SDC): $message"
}

# Clock nets without parasitics
set all [::clock_arrival::latencies]
set missing [unannotated_clock_drivers]
if {$missing ne ""} {
  fail "parasitics: clock drivers without parasitics: [lrange $missing 0 9]"
}
if {![dict exists $all clk_core]} {
  fail "clocks: clk_core reaches no register"
}

# Register latencies, SRAMs aside. Names lose the escapes of the flat netlist.
set registers {}
dict for {pin corners} [dict get $all clk_core] {
  if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]]} {
    continue
  }
  set name [get_full_name [$pin instance]]
  record register [string map {\\/ /} $name] [rise_ns $pin clk_core]
  dict set registers $name 1
}

# Registers that capture from an input port under a clock check, or launch into an output port
set inputs {}
set ends [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -group_path_count 1000000 \
  -endpoint_path_count 1]
foreach end $ends {
  if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
    lappend inputs [get_full_name [[$end pin] instance]]
  }
}
set outputs {}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
  lappend outputs [get_full_name [$pin instance]]
}
set boundary {}
foreach {direction names} [list input $inputs output $outputs] {
  set found 0
  foreach name $names {
    if {[dict exists $registers $name]} {
      dict set boundary $name 1
      incr found
    }
  }
  if {!$found} {
    fail "boundary: no register found on $direction port paths"
  }
}
foreach name [dict keys $boundary] {
  record boundary [string map {\\/ /} $name]
}

record done
close $records
puts "CLOCK-DONE"
