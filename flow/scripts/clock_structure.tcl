# Top clk_core structure ahead of the tree builder: a trunk up the channel, a binary tree along the band's
# south strip with eight taps, a spine tap, and matched branches to the four partition clock pins. The tree
# builder then builds only the local trees below the taps and below the clock gates and muxes.
# clock_structure_balance.tcl matches the branches after the tree.

source $::env(ACQ_FLOW)/scripts/wide_legalise.tcl
source $::env(ACQ_FLOW)/scripts/clock_tree_util.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk_core]
set root_net [$clock_port getNet]
set trunk_cell sg13g2_buf_16
set node_cell sg13g2_buf_16
set max_segment 330.0

# Floorplan by query
set north {}
set south {}
set band_srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "acq_channel"} {
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  } elseif {[$master isBlock]} {
    lappend band_srams $inst
  }
}
if {[llength $north] != 2 || [llength $south] != 2} {
  utl::error FLW 960 "expected two partitions in each row"
}
proc by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set north [lsort -command by_x $north]
set south [lsort -command by_x $south]
set band_bottom [expr {max([[[lindex $south 0] getBBox] yMax], [[[lindex $south 1] getBBox] yMax])}]
set band_top [expr {min([[[lindex $north 0] getBBox] yMin], [[[lindex $north 1] getBBox] yMin])}]
set sram_bottom $band_top
foreach sram $band_srams {
  set sram_bottom [expr {min($sram_bottom, [[$sram getBBox] yMin])}]
}
set channel_x [expr {([[[lindex $south 0] getBBox] xMax] + [[[lindex $south 1] getBBox] xMin]) / 2}]
set spine_x [expr {([[[lindex $north 0] getBBox] xMax] + [[[lindex $north 1] getBBox] xMin]) / 2}]
set core [$block getCoreArea]
set band_left [$core xMin]
set band_right [$core xMax]
# Nodes run along the strip between the south partitions and the band SRAMs, which is free of macros
set strip_y [expr {($band_bottom + $sram_bottom) / 2}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
puts [format "Clock structure: band %.1f to %.1f um, strip at %.1f um, channel at %.1f um, spine at %.1f um" \
  [expr {$band_bottom / double($units)}] [expr {$band_top / double($units)}] [expr {$strip_y / double($units)}] \
  [expr {$channel_x / double($units)}] [expr {$spine_x / double($units)}]]

# Buffers
proc structure_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

# A straight leg from a net to a point, with repeaters at most max_segment um apart, and a node buffer at its
# end. Returns the node's output net.
proc structure_leg {prefix input_net x0 y0 x1 y1 master_name max_segment} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($units)}]
  set segments [expr {max(1, int(ceil($length / $max_segment)))}]
  set net $input_net
  for {set index 1} {$index <= $segments} {incr index} {
    set x [expr {round($x0 + ($x1 - $x0) * $index / double($segments))}]
    set y [expr {round($y0 + ($y1 - $y0) * $index / double($segments))}]
    set net [structure_buffer "${prefix}_$index" $master_name $x $y $net]
  }
  return $net
}

# Sinks of clk_core, apart from the partitions
set partition_pins {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "acq_channel"} {
    lappend partition_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 961 "expected four partition clock pins on clk_core, found [llength $partition_pins]"
}
foreach iterm [concat $partition_pins $sinks] {
  $iterm disconnect
}

# Trunk up the channel
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_start [expr {[$core yMin] + 10 * $units}]
set trunk_net [structure_buffer clock_trunk_0 $trunk_cell $port_x $trunk_start $root_net]
set trunk_net [structure_leg clock_trunk $trunk_net $channel_x $trunk_start $channel_x $strip_y $trunk_cell $max_segment]

# Band tree: three levels of halving from the channel, eight taps
set band_width [expr {$band_right - $band_left}]
set band_root_net [structure_buffer clock_band_root $node_cell $channel_x $strip_y $trunk_net]
set level_nets [list $band_root_net]
set level_x [list $channel_x]
for {set level 1} {$level <= 3} {incr level} {
  set step [expr {$band_width / (2 ** ($level + 1))}]
  set next_nets {}
  set next_x {}
  set index 0
  foreach net $level_nets x $level_x {
    foreach side {0 1} {
      set child_x [expr {$side ? $x + $step : $x - $step}]
      lappend next_nets [structure_leg clock_band_${level}_[expr {2 * $index + $side}] $net $x $strip_y \
        $child_x $strip_y $node_cell $max_segment]
      lappend next_x $child_x
    }
    incr index
  }
  set level_nets $next_nets
  set level_x $next_x
}
set tap_nets $level_nets
set tap_x $level_x

# Spine tap, at the mean height of the spine's sinks
set spine_sinks {}
set spine_y 0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {$y > $band_top} {
    lappend spine_sinks $iterm
    incr spine_y $y
  }
}
set spine_net ""
if {[llength $spine_sinks]} {
  set spine_y [expr {$spine_y / [llength $spine_sinks]}]
  set spine_net [structure_leg clock_spine $band_root_net $channel_x $strip_y $spine_x $spine_y $node_cell $max_segment]
}

# The tap of a sink: the spine's above the band, else the band tap nearest in x. The structure has no tap below
# the band: a register there would join the band tap nearest in x, whose tree would then span the channel (three
# channel spare groups' flops did so in the third staged build of revision 1.2 and spread the top's registers over
# 0.710 ns), so the spare plan keeps flops out of it and a register there stops the structure. A clock gate may
# stand there, since its input moves to a node of the structure after the tree.
set ::clock_band_bottom $band_bottom
proc column_of {iterm band_top tap_x} {
  lassign [$iterm getAvgXY] found x y
  if {$y < $::clock_band_bottom && ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    utl::error FLW 967 [format "%s/%s lies below the band at (%.1f, %.1f) um, where the clock structure has no tap" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  if {$y > $band_top} {
    return [llength $tap_x]
  }
  set best 1e12
  set column 0
  foreach candidate $tap_x {
    if {abs($x - $candidate) < $best} {
      set best [expr {abs($x - $candidate)}]
      set found_column $column
    }
    incr column
  }
  return $found_column
}

# The test inputs of the clock muxes on legs of their own from the trunk's end, along the strip and then up to
# the mux, which is early enough for their trees: after the tree they are only padded, beside the mux
set column_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    lassign [$inst getLocation] mux_x mux_y
    set prefix clock_test_[string map {u_ "" / _} [$inst getName]]
    set corner_net [structure_leg ${prefix}_strip $trunk_net $channel_x $strip_y $mux_x $strip_y $node_cell $max_segment]
    $iterm connect [structure_leg $prefix $corner_net $mux_x $strip_y $mux_x $mux_y $node_cell $max_segment]
  } else {
    lappend column_sinks $iterm
  }
}

# Sinks to taps
set columns [concat $tap_nets [list $spine_net]]
set tap_loads {}
foreach iterm $column_sinks {
  set net [lindex $columns [column_of $iterm $band_top $tap_x]]
  $iterm connect $net
  dict incr tap_loads [$net getName]
}
dict for {name count} $tap_loads {
  puts "Clock structure: $name takes $count sinks"
}

# A column whose sinks lie both in the strip and beside a band SRAM is split there, with a leg from its node
# to the middle of each part, where each part has at least a buffer's fanout of sinks; the gated columns below
# likewise. The builder's tree spans its sinks' box, and with one part under the SRAM and the other beside
# it, that box took in the SRAM: the east column's branch buffers went to the SRAM's edge, 400 um from their
# registers, and long-wire repair put two more buffers into that branch, which spread the column's 516
# registers over 0.54 ns at the tree stage.
proc sram_parts {members srams} {
  set box {}
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    set box [expr {$box eq {} ? [list $x $y $x $y] :
      [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]}]
  }
  lassign $box x0 y0 x1 y1
  set floor ""
  foreach sram $srams {
    set other [$sram getBBox]
    if {$x0 < [$other xMax] && $x1 > [$other xMin] && $y0 < [$other yMax] && $y1 > [$other yMin]} {
      set floor [expr {$floor eq "" ? [$other yMin] : min($floor, [$other yMin])}]
    }
  }
  if {$floor eq ""} {
    return [dict create all $members]
  }
  set parts [dict create strip {} band {}]
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    dict lappend parts [expr {$y < $floor ? "strip" : "band"}] $iterm
  }
  if {min([llength [dict get $parts strip]], [llength [dict get $parts band]]) < 8} {
    return [dict create all $members]
  }
  return $parts
}
proc centre_of {members} {
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
set split_taps {}
foreach net $columns {
  if {$net eq ""} continue
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members $iterm
    }
  }
  set parts [sram_parts $members $band_srams]
  if {[dict exists $parts all]} continue
  set driver [[driver_iterm $net] getInst]
  lassign [$driver getLocation] node_x node_y
  set node_x [expr {$node_x + [[$driver getMaster] getWidth] / 2}]
  set prefix [string range [$net getName] 0 end-4]
  foreach part {strip band} {
    set members [dict get $parts $part]
    foreach iterm $members {
      $iterm disconnect
    }
    lassign [centre_of $members] centre_x centre_y
    set part_net [structure_leg ${prefix}_$part $net $node_x $node_y $centre_x $centre_y $node_cell $max_segment]
    foreach iterm $members {
      $iterm connect $part_net
    }
    dict lappend split_taps [$net getName] $part_net
    puts "Clock structure: [$part_net getName] takes [llength $members] sinks of [$net getName], in the $part"
  }
}

# Gated clocks by column as well: a buffer at each gate and mux output, and a leg from it to a tap at the middle
# of each column's sinks. Without this, one gate's tree reached across 1.7 mm of the band and spread its
# registers over 0.7 ns.
set ::clock_structure_gated {}
set ::clock_structure_gate_prefix {}
set gated_taps {}
# A spare mux's output is open
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match sg13g2_mux2_* $master] && [[$inst findITerm X] getNet] ne "NULL"
            && [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
    set output [$inst findITerm X]
  } else {
    continue
  }
  set gated_net [$output getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend groups [column_of $iterm $band_top $tap_x] $iterm
    }
  }
  if {[dict size $groups] > 8} {
    utl::error FLW 964 "[$inst getName] reaches [dict size $groups] columns, more than a buffer's fanout"
  }
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  lassign [$inst getLocation] gate_x gate_y
  set prefix clock_[string map {u_ ""} [join [lrange [split [$inst getName] /] 0 end-1] _]]
  set gate_root [structure_buffer ${prefix}_root $node_cell $gate_x $gate_y $gated_net]
  dict set ::clock_structure_gate_prefix [$inst getName] $prefix
  dict for {column column_members} $groups {
    dict for {part members} [sram_parts $column_members $band_srams] {
      lassign [centre_of $members] centre_x centre_y
      set name ${prefix}_column_$column[expr {$part eq "all" ? "" : "_$part"}]
      set tap [structure_leg $name $gate_root $gate_x $gate_y $centre_x $centre_y $node_cell $max_segment]
      foreach iterm $members {
        $iterm connect $tap
      }
      lappend gated_taps [$tap getName]
      dict set ::clock_structure_gated [$tap getName] [$inst getName]
      puts "Clock structure: [$tap getName] takes [llength $members] sinks of [$inst getName][expr {$part eq "all" ? "" : ", in the $part"}]"
    }
  }
}

# Partition branches: a node midway between the west and the east pin pairs, equal legs to each pair, and a
# leaf at the band's middle height between the two pins of a pair
set partition_pins [lsort -command {apply {{a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {$ax - $bx}
}}} $partition_pins]
set pairs [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]]
set pair_x {}
foreach pair $pairs {
  set sum 0
  foreach iterm $pair {
    lassign [$iterm getAvgXY] found x y
    incr sum $x
  }
  lappend pair_x [expr {$sum / 2}]
}
set partition_node_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
set partition_net [structure_buffer clock_partition_root $node_cell $channel_x $strip_y $trunk_net]
set partition_net [structure_leg clock_partition_node $partition_net $channel_x $strip_y $partition_node_x $strip_y \
  $node_cell $max_segment]
foreach pair $pairs x $pair_x side {west east} {
  set corner_net [structure_leg clock_partition_${side} $partition_net $partition_node_x $strip_y $x $strip_y \
    $node_cell $max_segment]
  set leaf_net [structure_leg clock_partition_${side}_leaf $corner_net $x $strip_y $x $band_middle \
    $node_cell $max_segment]
  foreach iterm $pair {
    $iterm connect $leaf_net
  }
}

# Legal sites for the new buffers, then the tree builder below the taps only
detailed_placement
set local_nets {}
foreach net [concat $tap_nets [expr {$spine_net eq "" ? {} : [list $spine_net]}]] {
  if {[dict exists $split_taps [$net getName]]} {
    foreach part_net [dict get $split_taps [$net getName]] {
      lappend local_nets [$part_net getName]
    }
  } else {
    lappend local_nets [$net getName]
  }
}
set local_nets [concat $local_nets $gated_taps]
set ::clock_structure_taps $local_nets
puts "Clock structure: the tree builder takes [llength $local_nets] nets: $local_nets"
# The builder's obstruction-aware mode put leaf buffers up to 340 um from their registers, along the partitions'
# halo edges, and made the Legendre stream registers the latest of the top. Without it the leaves stay within
# 15 um of their registers, and the legaliser takes the few buffers that land on a macro off it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -no_obstruction_aware -clk_nets $local_nets]
