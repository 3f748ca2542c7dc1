# Clock arrivals at the top after the tree, one corner a session, written as records for tables.py
set records [open $::env(CLOCK_RECORDS) w]
set instances $::env(CLOCK_INSTANCES)

source [file join [file dirname [info script]] common.tcl]

# Libraries, database and constraints
foreach lib $::env(CLOCK_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "liberty: $lib: $message"
  }
}
if {[catch {read_db $::env(CLOCK_ODB)} message]} {
  fail "database: $::env(CLOCK_ODB): $message"
}
source $::env(CLOCK_RC)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  fail "constraints: $::env(CLOCK_SDC): $message"
}
estimate_parasitics -placement

# Clock nets without parasitics
set all [::clock_arrival::latencies]
set missing [unannotated_clock_drivers]
if {$missing ne ""} {
  fail "parasitics: clock drivers without an estimate: [lrange $missing 0 9]"
}

foreach clock {clk_core clk_axi} {
  if {![dict exists $all $clock]} {
    fail "clocks: $clock reaches no register"
  }
}

# clk_core at the top's registers and SRAMs
set blocks [::clock_arrival::macros]
set top_registers {}
dict for {pin corners} [dict get $all clk_core] {
  set name [get_full_name [$pin instance]]
  if {[get_name [[$pin instance] cell]] ni $blocks} {
    record register $name [rise_ns $pin clk_core]
    dict set top_registers $name 1
  } elseif {[get_name [[$pin instance] cell]] ne "acq_channel"} {
    record sram [get_full_name $pin] [rise_ns $pin clk_core]
  }
}

# Partition clock pins
foreach instance $instances {
  set pin [sta::find_pin $instance/clk_core]
  if {$pin eq ""} {
    fail "netlist: $instance/clk_core is missing"
  }
  record partition $instance [rise_ns $pin clk_core]
}

# clk_axi at its test clock mux and registers
set mux [get_cells -quiet u_axi_clock_mux/u_cell]
if {$mux eq ""} {
  fail "netlist: u_axi_clock_mux/u_cell is missing"
}
record mux [get_full_name $mux] [rise_ns [get_pins -of_objects $mux -filter "direction == output"] clk_axi]
dict for {pin corners} [dict get $all clk_axi] {
  if {[get_name [[$pin instance] cell]] ni $blocks} {
    record axi [get_full_name [$pin instance]] [rise_ns $pin clk_axi]
  }
}

# Top registers that launch into a partition input or capture from a partition output
set boundary {}
foreach instance $instances {
  set cell [get_cells $instance]
  set clock_pin [sta::find_pin $instance/clk_core]
  set inputs [lsearch -all -inline -not -exact [get_pins -of_objects $cell -filter "direction == input"] $clock_pin]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set launches [get_fanin -to $inputs -flat -startpoints_only]
  set captures [get_fanout -from $outputs -flat -endpoints_only]
  foreach {direction pins} [list input $launches output $captures] {
    set found 0
    foreach pin $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $top_registers $name]} {
        dict set boundary $name 1
        incr found
      }
    }
    if {!$found} {
      fail "boundary: no top register found on the $direction paths of $instance"
    }
  }
}
foreach name [dict keys $boundary] {
  record boundary $name
}

record done
close $records
puts "CLOCK-DONE"
