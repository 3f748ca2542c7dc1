# Top registers on the partitions' port paths, brought to the clock mean on branches of their own
# The partition's port budgets count from its own mean clock arrival, and flat timing holds the top registers
# that launch into a partition or capture from one within 0.5 ns of the mean arrival of all registers. The
# tree built by the flow left the combiner and request registers beside the east partitions 0.5 to 0.8 ns late
# at the slow corner, at the ends of its longest branches. Registers later than the mean by more than
# BOUNDARY_CLOCK_LATE are taken off the tree, in clusters by the tree they come from (clk_core, or a clock
# gate's output) and by place, and each cluster gets leaf and group buffers and a tap on its own tree that
# brings it to the mean. Synchroniser first stages and the report registers' branch stay as they are.
# Needs the constraints read with the tree built.

source /opt/signoff/sdc.tcl
source $::env(ACQ_FLOW)/scripts/clock_tree_util.tcl
source $::env(ACQ_FLOW)/scripts/clock_taps.tcl

set late $::env(BOUNDARY_CLOCK_LATE)
# Registers farther than this from a cluster's first member start a cluster of their own (um)
set cluster_reach 400
# Allowance for a clock wire in the tap search, buffered at the long-wire limit, at the slow corner
set wire_ns_per_um 0.00035
set max_fanout 8
set leaf_cell sg13g2_buf_8
set group_cell sg13g2_buf_16

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Top registers on paths into and out of the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] getName] eq "acq_channel"} {
    lappend partitions [$inst getName]
  }
}
if {![llength $partitions]} {
  utl::error FLW 950 "no acq_channel instance found"
}
set candidates {}
foreach name $partitions {
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  foreach cell [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
    lappend candidates $cell
  }
  foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
    lappend candidates $cell
  }
}

set mean [dict get [register_means] clk_core]
set clusters {}
set seen {}
set moved 0
foreach cell $candidates {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
    continue
  }
  dict set seen [$inst getName] 1
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *first_stage* [$inst getName]] || [string match port_clock_* [[$clock_pin getNet] getName]]} {
    continue
  }
  set source [tree_source [$clock_pin getNet]]
  if {$source eq "" || [iterm_arrival $clock_pin] - $mean <= $late} {
    continue
  }
  # The first cluster of the same tree within reach, else a new one
  lassign [inst_centre $inst] x y
  set found ""
  dict for {key cluster} $clusters {
    lassign $key cluster_source
    lassign [dict get $cluster origin] cx cy
    if {$cluster_source eq $source && (abs($x - $cx) + abs($y - $cy)) / double($units) <= $cluster_reach} {
      set found $key
      break
    }
  }
  if {$found eq ""} {
    set found [list $source [dict size $clusters]]
    dict set clusters $found [dict create origin [list $x $y] pins {}]
  }
  dict with clusters $found {
    lappend pins $clock_pin
  }
  incr moved
}
puts [format "Boundary clock: %d of %d partition-path registers later than the clk_core mean %.3f ns by over %.3f ns, in %d clusters" \
  $moved [dict size $seen] $mean $late [dict size $clusters]]

set index 0
dict for {key cluster} $clusters {
  lassign $key source
  set clock_pins [dict get $cluster pins]
  set before [iterm_mean_arrival $clock_pins]
  lassign [build_branch $clock_pins boundary_clock_$index $leaf_cell $group_cell $max_fanout] root leaf_count
  lassign [inst_centre $root] root_x root_y
  set own_nets {}
  foreach net [$block getNets] {
    if {[string match boundary_clock_${index}_* [$net getName]]} {
      lappend own_nets [$net getName]
    }
  }
  set after [connect_to_tap [$root findITerm A] $source $root_x $root_y $mean $max_fanout $wire_ns_per_um \
    $::env(CLOCK_MAX_WIRE_LENGTH) $clock_pins $own_nets clk_core]
  puts [format "Boundary clock: cluster %d below %s, %d registers on %d leaves, mean %.3f ns -> %.3f ns, target %.3f ns" \
    $index $source [llength $clock_pins] $leaf_count $before $after $mean]
  incr index
}
global_connect
puts "Boundary clock: removed [remove_unloaded_buffers] clock buffers left without loads"
