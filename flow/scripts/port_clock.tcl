# Report-stream registers on a branch of their own
# Sign-off holds every register on a port path within 0.5 ns of its clock's mean arrival, and the port budgets
# count from that mean. The report registers lie at the east edge, at the end of the top's longest branches,
# and routed 0.7 ns late. They are taken off the tree and given a small tree of their own: leaf buffers over
# clusters of at most eight registers, a group buffer over the leaves, and a tap on the core tree near the
# group, chosen so that the registers arrive PORT_CLOCK_LEAD before the mean. The tap's delay is measured after
# the long-wire repair, which the placement estimate would not see otherwise. Registers behind a clock gate
# keep their branch. Needs the constraints read with the tree built. The late registers on the partitions' port
# paths follow (boundary_clock.tcl).

source /opt/signoff/sdc.tcl
source $::env(ACQ_FLOW)/scripts/clock_tree_util.tcl
source $::env(ACQ_FLOW)/scripts/clock_taps.tcl

set lead $::env(PORT_CLOCK_LEAD)
# Allowance for a clock wire in the tap search, buffered at the long-wire limit, at the slow corner
set wire_ns_per_um 0.00035
set max_fanout 8
set leaf_cell sg13g2_buf_8
set group_cell sg13g2_buf_16

set block [ord::get_db_block]

# Registers that capture from an input port or launch to an output port of the report stream
set registers {}
foreach inst [get_fanout -from [get_ports rpt_ready] -flat -endpoints_only -only_cells] {
  lappend registers $inst
}
foreach inst [get_fanin -to [get_ports {rpt_data[*] rpt_valid}] -flat -startpoints_only -only_cells] {
  lappend registers $inst
}
set clock_pins {}
set seen {}
foreach inst $registers {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || [dict exists $seen [$db_inst getName]]} {
    continue
  }
  dict set seen [$db_inst getName] 1
  set clock_pin [$db_inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  # Registers behind a clock gate stay where they are
  set source [tree_source [$clock_pin getNet]]
  if {$source ne "clk_core"} {
    puts "Port clock: [$db_inst getName] stays below $source"
    continue
  }
  lappend clock_pins $clock_pin
}
if {[llength $clock_pins] == 0} {
  utl::error FLW 940 "no report-stream registers found"
}

set mean [dict get [register_means] clk_core]
set target [expr {$mean - $lead}]
set before [iterm_mean_arrival $clock_pins]

# Leaves and group buffers over the registers
lassign [build_branch $clock_pins port_clock $leaf_cell $group_cell $max_fanout] root leaf_count
set root_input [$root findITerm A]
lassign [inst_centre $root] root_x root_y
set own_nets {}
foreach net [$block getNets] {
  if {[string match port_clock_* [$net getName]]} {
    lappend own_nets [$net getName]
  }
}

# Tap on the ungated core tree near the group
set after [connect_to_tap $root_input clk_core $root_x $root_y $target $max_fanout $wire_ns_per_um \
  $::env(CLOCK_MAX_WIRE_LENGTH) $clock_pins $own_nets]
global_connect

puts [format "Port clock: %d report registers on %d leaves, mean %.3f ns -> %.3f ns, target %.3f ns, clk_core mean %.3f ns" \
  [llength $clock_pins] $leaf_count $before $after $target $mean]
puts "Port clock: removed [remove_unloaded_buffers] clock buffers left without loads"

# Then the late top registers on the partitions' port paths, on branches of their own
estimate_parasitics -placement
source $::env(ACQ_FLOW)/scripts/boundary_clock.tcl
