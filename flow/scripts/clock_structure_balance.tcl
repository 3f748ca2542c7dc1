# clk_core structure matched after the tree, at the slow corner on the placement estimate. Buffers are only
# added, in front of a branch, so that nothing is tried and undone. Needs clock_structure.tcl in the same
# session and the constraints read with the tree built.

source /opt/signoff/sdc.tcl
source $::env(ACQ_FLOW)/scripts/clock_tree_util.tcl

# Hook scripts run inside a procedure, so what the procedures below share is global
set ::clock_pad_cell sg13g2_buf_4
set ::clock_tolerance 0.04
set ::clock_taps {}
foreach name $::clock_structure_taps {
  dict set ::clock_taps $name 1
}
set block [ord::get_db_block]
set ::clock_max_segment 330.0
set partition_latency $::env(PARTITION_CLOCK_LATENCY)
set test_lead $::env(TEST_CLOCK_LEAD)

# The tap above a register, or the port or cell that drives its tree
proc structure_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[dict exists $::clock_taps [$net getName]]} {
      return [list tap [$net getName]]
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      return [list cell [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Slow-corner mean, least, greatest arrival (ns) and count of registers, by clock and group
proc structure_means {} {
  estimate_parasitics -placement
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set arrival [expr {[dict get $corners slow] * 1e9}]
      dict lappend arrivals [list $clock {*}[structure_group [sta::sta_to_db_pin $pin]]] $arrival
      dict lappend arrivals [list $clock all] $arrival
    }
  }
  return [dict map {group values} $arrivals {
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [llength $values]
  }]
}

proc report_means {title means} {
  puts "Clock structure: $title"
  foreach group [lsort [dict keys $means]] {
    lassign [dict get $means $group] mean low high count
    set gate ""
    if {[lindex $group 1] eq "tap" && [dict exists $::clock_structure_gated [lindex $group 2]]} {
      set gate [dict get $::clock_structure_gated [lindex $group 2]]
    }
    puts [format "  %-44s %5d registers, mean %.3f ns, %.3f to %.3f ns %s" $group $count $mean $low $high $gate]
  }
}

# Mean arrival and clock of the registers below the ungated taps, or below one gate or mux
proc taps_mean {{gate ""}} {
  set sum 0.0
  set count 0
  set clock ""
  dict for {group figures} [structure_means] {
    lassign $group group_clock kind name
    if {$kind ne "tap"} {
      continue
    }
    set owner [expr {[dict exists $::clock_structure_gated $name] ? [dict get $::clock_structure_gated $name] : ""}]
    if {$owner eq $gate} {
      set sum [expr {$sum + [lindex $figures 0] * [lindex $figures 3]}]
      incr count [lindex $figures 3]
      set clock $group_clock
    }
  }
  if {$count == 0} {
    utl::error FLW 962 "no registers measured below [expr {$gate eq "" ? "the ungated taps" : $gate}]"
  }
  return [list [expr {$sum / $count}] $clock]
}

proc core_mean {} {
  return [lindex [taps_mean] 0]
}

proc tap_group_mean {name} {
  dict for {group figures} [structure_means] {
    if {[lrange $group 1 2] eq [list tap $name]} {
      return [lindex $figures 0]
    }
  }
  utl::error FLW 965 "no registers measured below $name"
}

proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  return [rise_arrival [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc location_um {inst} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# One buffer in front of an input pin, beside its instance or, for a macro pin, beside the net's driver
proc pad_input {input name} {
  set block [ord::get_db_block]
  set upstream [$input getNet]
  set anchor [$input getInst]
  if {[[$anchor getMaster] isBlock]} {
    set anchor [[driver_iterm $upstream] getInst]
  }
  lassign [$anchor getLocation] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $upstream
  [$inst findITerm X] connect $net
  $input connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffers in front of an input until the measured value comes within half a stage of the target: one to learn
# a stage's delay, then the estimated count, then single ones
proc delay_to {input target prefix measure} {
  set value [{*}$measure]
  set added 0
  # A pad stage's delay at the slow corner, until one is measured
  set stage 0.1
  set measured 0
  while {$target - $value > max($::clock_tolerance, $stage / 2) && $added < 40} {
    set count 1
    if {$measured} {
      set count [expr {max(1, int(round(($target - $value) / $stage)) - 1)}]
    }
    for {set index 0} {$index < $count} {incr index} {
      while {[[ord::get_db_block] findInst "${prefix}_$added"] ne "NULL"} {
        incr added
      }
      pad_input $input "${prefix}_$added"
      incr added
    }
    set before $value
    estimate_parasitics -placement
    set value [{*}$measure]
    set step [expr {max(0.03, ($value - $before) / $count)}]
    set stage [expr {$measured ? max($stage, $step) : $step}]
    set measured 1
  }
  puts [format "Clock structure: %s/%s at %.3f ns for a target of %.3f ns" \
    [[$input getInst] getName] [[$input getMTerm] getName] $value $target]
  return $value
}

# Taps of a gate, and the ungated taps, each to the latest of their kind
proc match_taps {} {
  set latest {}
  set means [structure_means]
  dict for {group figures} $means {
    lassign $group clock kind name
    if {$kind eq "tap"} {
      set owner [expr {[dict exists $::clock_structure_gated $name] ? [dict get $::clock_structure_gated $name] : ""}]
      if {![dict exists $latest $owner] || [dict get $latest $owner] < [lindex $figures 0]} {
        dict set latest $owner [lindex $figures 0]
      }
    }
  }
  dict for {group figures} $means {
    lassign $group clock kind name
    if {$kind eq "tap"} {
      set owner [expr {[dict exists $::clock_structure_gated $name] ? [dict get $::clock_structure_gated $name] : ""}]
      set driver [[driver_iterm [[ord::get_db_block] findNet $name]] getInst]
      delay_to [$driver findITerm A] [dict get $latest $owner] clock_pad_[$driver getName] [list tap_group_mean $name]
    }
  }
}

# Clock buffers over the kit's fanout limit of 8, which the tree builder leaves at some roots, split into
# copies beside them, each with at most 8 loads taken in order of place
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set copies 0
  set found 1
  while {$found} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [load_count $net] <= $limit} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
        continue
      }
      set inst [$driver getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          lappend loads [list $x $y $iterm]
        }
      }
      set loads [lsort -integer -index 0 $loads]
      lassign [$inst getLocation] x y
      for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
        set name "[$inst getName]_split_$copies"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        set copy_net [odb::dbNet_create $block "${name}_net"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm X] connect $copy_net
        foreach load [lrange $loads $first [expr {$first + $limit - 1}]] {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      set found 1
    }
  }
  return $copies
}

# Long clock wires first, so that the figures below hold the buffers that the repair adds
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
puts "Clock structure: [split_wide_clock_nets 8] clock buffers copied to keep fanouts within 8"
report_means "after the tree" [structure_means]
match_taps

# Partition pins to the latest pin, then the partitions' registers to the ungated taps' mean: their own tree
# takes PARTITION_CLOCK_LATENCY. The earlier side of the two gets buffers at its root.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_channel"} {
    lappend partition_pins [$inst findITerm clk_core]
  }
}
proc partition_mean {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [pin_arrival $iterm]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc match_partitions {pins target} {
  set latest 0.0
  foreach iterm $pins {
    set latest [expr {max($latest, [pin_arrival $iterm])}]
  }
  foreach iterm $pins {
    delay_to $iterm $latest clock_pad_[[$iterm getInst] getName] [list pin_arrival $iterm]
  }
  set root [[ord::get_db_block] findInst clock_partition_root]
  if {[partition_mean $pins] < $target - $::clock_tolerance} {
    delay_to [$root findITerm A] $target clock_pad_partition [list partition_mean $pins]
  }
}
match_partitions $partition_pins 0.0
set core_mean [lindex [taps_mean] 0]
set pin_mean [partition_mean $partition_pins]
puts [format "Clock structure: core registers at %.3f ns, partition pins at %.3f ns, their own tree %.3f ns" \
  $core_mean $pin_mean $partition_latency]
if {$core_mean - $partition_latency > $pin_mean} {
  match_partitions $partition_pins [expr {$core_mean - $partition_latency}]
} else {
  set band_root [$block findInst clock_band_root]
  delay_to [$band_root findITerm A] [expr {$pin_mean + $partition_latency}] clock_pad_band core_mean
}
set target [lindex [taps_mean] 0]

# Gates and the muxes' test inputs: a gated tree's own delay is taken as it stands, and its input moves to a
# node of the trunk or the band tree early enough, then is padded to the taps' mean. The muxes' registers lead
# the core registers in test mode.
set gates {}
foreach name [lsort -unique [dict values $::clock_structure_gated]] {
  set inst [$block findInst $name]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    dict set gates $name [list [$inst findITerm CLK] 0.0]
  } else {
    dict set gates $name [list [$inst findITerm A1] $test_lead]
  }
}
# Nodes of the trunk and the band tree, as they stand: a tap left without registers is removed with its tree
proc structure_nodes {} {
  set nodes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(trunk|band|spine|pad_band)_} [$net getName]] && [driver_iterm $net] ne ""} {
      lappend nodes $net
    }
  }
  return $nodes
}
# Mean arrival of a gate's registers on clk_core: a mux's registers are timed in test mode, where they take
# clk_core through its test input
proc core_gate_mean {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    return [lindex [taps_mean $name] 0]
  }
  set_case_analysis 1 [get_ports test_mode]
  set mean [lindex [taps_mean $name] 0]
  set_case_analysis 0 [get_ports test_mode]
  return $mean
}

proc gate_input_wanted {name input lead target} {
  return [expr {$target - $lead - ([core_gate_mean $name] - [pin_arrival $input])}]
}

# An input to a wanted arrival: moved first, where it is late, to the latest node that is early enough, by a
# leg of its own that ends at (x, y) um, then padded. A leg is estimated at 0.15 ns and 1.0 ns a mm of its
# length, and it is measured, as the pads are, once the placement estimate has taken its new nets: on the top,
# a leg of four sg13g2_buf_4 over 750 um gave 0.92 ns on the placement estimate and read 0.60 ns without its
# wires.
proc input_to {input wanted nodes prefix x y {earliest 0}} {
  if {[pin_arrival $input] > $wanted + $::clock_tolerance} {
    set best ""
    set best_estimate -1e9
    set first ""
    set first_estimate 1e9
    foreach net $nodes {
      if {[load_count $net] >= 8 || [driver_iterm $net] eq ""} {
        continue
      }
      set driver [[driver_iterm $net] getInst]
      lassign [location_um $driver] node_x node_y
      set estimate [expr {[pin_arrival [$driver findITerm X]] + 0.0010 * (abs($x - $node_x) + abs($y - $node_y)) + 0.15}]
      if {$estimate <= $wanted && $estimate > $best_estimate} {
        set best $net
        set best_estimate $estimate
      }
      if {$estimate < $first_estimate} {
        set first $net
        set first_estimate $estimate
      }
    }
    if {$best eq "" && $earliest && $first_estimate < [pin_arrival $input]} {
      set best $first
      set best_estimate $first_estimate
    }
    if {$best eq ""} {
      utl::warn FLW 963 "no node of the structure is early enough for [[$input getInst] getName]/[[$input getMTerm] getName]"
    } else {
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      set driver [[driver_iterm $best] getInst]
      lassign [$driver getLocation] node_x node_y
      while {[[ord::get_db_block] findInst ${prefix}_1] ne "NULL"} {
        append prefix _
      }
      $input disconnect
      $input connect [structure_leg $prefix $best $node_x $node_y [expr {round($x * $units)}] [expr {round($y * $units)}] \
        $::clock_pad_cell $::clock_max_segment]
      estimate_parasitics -placement
      puts [format "Clock structure: %s/%s moves to %s, estimated at %.3f ns" [[$input getInst] getName] \
        [[$input getMTerm] getName] [$best getName] $best_estimate]
    }
  }
  delay_to $input $wanted ${prefix}_pad [list pin_arrival $input]
}

proc gate_to {name input lead target nodes} {
  set label [string map {/ _} $name]
  lassign [location_um [[ord::get_db_block] findInst $name]] x y
  input_to $input [gate_input_wanted $name $input $lead $target] $nodes clock_lead_$label $x $y
}

dict for {name pins} $gates {
  gate_to $name {*}$pins $target [structure_nodes]
}
puts "Clock structure: removed [remove_unloaded_buffers] clock buffers left without loads"

# SRAM clock pins on legs of their own, SRAM_CLOCK_LEAD ahead of the core registers, so that the read access
# starts early. Address and write inputs have the setup margin to afford it. A pin behind a gate stays behind it,
# and takes the gate's earliest node where none is early enough.
set target [core_mean]
set sram_lead $::env(SRAM_CLOCK_LEAD)
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match *_CLK $pin_name] || [string match *BIST* $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [structure_group $iterm] kind tap
    set candidates [structure_nodes]
    if {$kind eq "tap" && [dict exists $::clock_structure_gated $tap]} {
      set prefix [dict get $::clock_structure_gate_prefix [dict get $::clock_structure_gated $tap]]
      set candidates {}
      foreach net [$block getNets] {
        if {[string match ${prefix}_root_net [$net getName]] || [string match ${prefix}_column_* [$net getName]]} {
          lappend candidates $net
        }
      }
    }
    # The leg ends below the pin, outside the macro
    lassign [$iterm getAvgXY] found pin_x pin_y
    set units [$block getDbUnitsPerMicron]
    input_to $iterm [expr {$target - $sram_lead}] $candidates clock_sram_[string map {/ _} [$inst getName]]_$pin_name \
      [expr {$pin_x / double($units)}] [expr {$pin_y / double($units) - 6.0}] 1
  }
}
puts "Clock structure: removed [remove_unloaded_buffers] clock buffers left without loads"

# Second pass, to the latest of all, since each step above loaded its neighbours' nets
match_taps
set target [lindex [taps_mean] 0]
dict for {name pins} $gates {
  lassign $pins input lead
  set target [expr {max($target, [core_gate_mean $name] + $lead)}]
}
set target [expr {max($target, [partition_mean $partition_pins] + $partition_latency)}]
puts [format "Clock structure: second pass to %.3f ns" $target]
set band_root [$block findInst clock_band_root]
delay_to [$band_root findITerm A] $target clock_pad_band core_mean
set target [core_mean]
dict for {name pins} $gates {
  gate_to $name {*}$pins $target [structure_nodes]
}
match_partitions $partition_pins [expr {[lindex [taps_mean] 0] - $partition_latency}]

puts "Clock structure: removed [remove_unloaded_buffers] clock buffers left without loads"
report_means "matched" [structure_means]

foreach iterm $partition_pins {
  puts [format "Clock structure: %s/clk_core at %.3f ns" [[$iterm getInst] getName] [pin_arrival $iterm]]
}
global_connect
