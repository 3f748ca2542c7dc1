# Holds a placed or routed database and the flow settings to the floorplan and scan targets.
# CHECK_DESIGN=acq_channel CHECK_ODB=build/flow/results/.../3_place.odb openroad -exit flow/check_floorplan.tcl
# CHECK_STAGE=final CHECK_DESIGN=acq_channel CHECK_ODB=build/flow/results/.../6_final.odb openroad -exit flow/check_floorplan.tcl

# Targets by level
# Utilisation is standard-cell area over the core less macros, partitions and their halos, at placement.
# The tolerance of 5 points is the margin between the 52% or 50% start and the placement density of 0.60,
# into which the clock tree and repairs grow by 15 to 20% of the cell area.
# Spine and band are the plan's figures, held within the outline tolerance.
set targets {
  acq_channel {
    utilisation 52.0 width 1500.0 height 960.0 chains 4
    pins {{* bottom gap}}
  }
  acq_engine {
    utilisation 50.0 width 3160.0 height 2450.0 chains 4
    channel 40.0 spine 100.0 band 450.0
    pins {
      {fe_* left band} {clk_fe left band} {rst_fe_n left band}
      {axi_* top spine} {clk_axi top spine} {rst_axi_n top spine}
      {rpt_* right band}
      {scan_* bottom channel} {test_mode bottom channel} {clk_core bottom channel} {rst_core_n bottom channel}
    }
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set utilisation_tolerance 5.0
set outline_tolerance 0.05
set chain_balance 0.10
set hold_share_limit 8.0
set failures 0

proc report {item passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-14s %s" $item $detail]
  } else {
    puts [format "FAIL  %-14s %s" $item $detail]
    incr failures
  }
}

proc flow_setting {name} {
  global design root
  set config $root/flow/$design/config.mk
  set line [exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$config print-$name 2>/dev/null]
  return [string trim [lindex [split $line :] 1]]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# A limit from the environment can tighten a target, never loosen it
proc limit {name target} {
  if {![info exists ::env($name)]} {
    return $target
  }
  if {![string is double -strict $::env($name)]} {
    puts "FAIL  setup          $name is not a number"
    exit 1
  }
  return [expr {min($target, $::env($name))}]
}

# Fill and decap cells are spacers. The kit has no tap cells, and any would be left out like fill.
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP { return tap }
    CORE* { return cell }
  }
  return other
}

proc cell_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Keep-outs around a macro that clear it by the halo on every side
proc keepouts_of {block inst halo} {
  set box [$inst getBBox]
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL" || [[$blockage getInstance] getName] ne [$inst getName]} {
      continue
    }
    set area [$blockage getBBox]
    set margin [um [expr {min([$box xMin] - [$area xMin], [$area xMax] - [$box xMax],
      [$box yMin] - [$area yMin], [$area yMax] - [$box yMax])}]]
    if {$margin >= $halo - 0.001} {
      lappend found [list [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]
    }
  }
  return $found
}

# Standard-cell area, free core area and utilisation in percent
proc utilisation_of {block halo} {
  set core [$block getCoreArea]
  set box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set cells 0.0
  set keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [cell_kind $master] {
      cell { set cells [expr {$cells + [cell_area $master]}] }
      macro { lappend keepouts {*}[keepouts_of $block $inst $halo] }
    }
  }
  set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  set free [expr {$area - [union_area $keepouts $box]}]
  return [list $cells $free [expr {100.0 * $cells / $free}]]
}

# Area of the union of rectangles {x0 y0 x1 y1}, clipped to a box
proc union_area {rects clip} {
  lassign $clip cx0 cy0 cx1 cy1
  set clipped {}
  set xs [list $cx0 $cx1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $cx0)}]
    set y0 [expr {max($y0, $cy0)}]
    set x1 [expr {min($x1, $cx1)}]
    set y1 [expr {min($y1, $cy1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend xs $x0 $x1
    }
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $clipped {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

if {![info exists ::env(CHECK_DESIGN)] || ![dict exists $targets $::env(CHECK_DESIGN)]} {
  puts "FAIL  setup          CHECK_DESIGN must name acq_channel or acq_engine"
  exit 1
}
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  setup          CHECK_ODB must name a database"
  exit 1
}
set design $::env(CHECK_DESIGN)
set target [dict get $targets $design]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
if {$stage ni {place final}} {
  puts "FAIL  setup          CHECK_STAGE must be place or final"
  exit 1
}
read_db $::env(CHECK_ODB)

# A routed database is checked against the placed one of the same run
if {$stage eq "final"} {
  set placed_odb [file join [file dirname $::env(CHECK_ODB)] 3_place.odb]
  if {[info exists ::env(CHECK_PLACE_ODB)]} {
    set placed_odb $::env(CHECK_PLACE_ODB)
  }
  if {![file exists $placed_odb]} {
    puts "FAIL  setup          no placed database $placed_odb"
    exit 1
  }
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $placed_odb
  set placed_block [[$placed_db getChip] getBlock]
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Outline
set width [um [$die dx]]
set height [um [$die dy]]
set wanted_width [dict get $target width]
set wanted_height [dict get $target height]
set outline_ok [expr {abs($width / $wanted_width - 1) <= $outline_tolerance
  && abs($height / $wanted_height - 1) <= $outline_tolerance}]
report outline $outline_ok [format "%.1f x %.1f um (plan %.0f x %.0f, within %.0f%%)" \
  $width $height $wanted_width $wanted_height [expr {100 * $outline_tolerance}]]

# Macros and their keep-out halos
set halo [lindex [flow_setting MACRO_PLACE_HALO] 0]
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set kind [cell_kind [$inst getMaster]]
  if {$kind eq "macro"} {
    lappend macros $inst
  } elseif {$kind eq "cell" && ![$inst isPlaced]} {
    incr unplaced
  }
}
report placed [expr {$unplaced == 0}] "$unplaced standard cells unplaced"

# Every signal net with two or more pins carries wires
if {$stage eq "final"} {
  set signal_nets 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  report routed [expr {$unrouted == 0 && $signal_nets > 0}] "$unrouted of $signal_nets signal nets without wires"
}

set keepouts {}
set missing {}
foreach inst $macros {
  set found [keepouts_of $block $inst $halo]
  lappend keepouts {*}$found
  if {![llength $found]} {
    lappend missing [$inst getName]
  }
}
report halos [expr {[llength $missing] == 0 && [llength $macros] > 0}] \
  "[llength $macros] macros, halo $halo um, missing on: [expr {[llength $missing] ? $missing : {none}}]"

set intruders 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "cell" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001
        && [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001} {
      incr intruders
      break
    }
  }
}
report keepouts [expr {$intruders == 0}] "$intruders standard cells inside a macro halo"

# Utilisation
lassign [utilisation_of $block $halo] cells free utilisation
set wanted [dict get $target utilisation]
if {$stage eq "place"} {
  report utilisation [expr {abs($utilisation - $wanted) <= $utilisation_tolerance}] \
    [format "%.1f%% of %.0f um2 free (target %.0f +- %.0f)" $utilisation $free $wanted $utilisation_tolerance]
} else {
  # The clock tree and repairs may fill the room that the placement density left, and no more
  lassign [utilisation_of $placed_block $halo] placed_cells placed_free placed_utilisation
  set density [limit CHECK_FINAL_UTILISATION [expr {100.0 * [flow_setting PLACE_DENSITY]}]]
  report utilisation [expr {abs($placed_utilisation - $wanted) <= $utilisation_tolerance && $utilisation <= $density}] \
    [format "%.1f%% of %.0f um2 free, %.1f%% at placement (target %.0f +- %.0f at placement, at most %.1f)" \
      $utilisation $free $placed_utilisation $wanted $utilisation_tolerance $density]
}

# Hold buffers, by the name hold<N> that the flow's hold repair gives every cell it adds. Delay cells
# added after placement under another name count with them, except those that balance clocks.
if {$stage eq "final"} {
  set placed_names [dict create]
  foreach inst [$placed_block getInsts] {
    dict set placed_names [$inst getName] 1
  }
  set total 0.0
  set hold_area 0.0
  set hold_masters [dict create]
  set fill 0
  set taps 0
  set unexpected {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [cell_kind $master] {
      fill { incr fill; continue }
      tap { incr taps; continue }
      cell {}
      default { continue }
    }
    set area [cell_area $master]
    set total [expr {$total + $area}]
    set name [$inst getName]
    set added_delay [expr {[string match sg13g2_dlygate* [$master getName]] && ![dict exists $placed_names $name]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set added_delay 0
      }
    }
    if {![regexp {(^|/)hold[0-9]+$} $name] && !$added_delay} {
      continue
    }
    if {![regexp {^sg13g2_(buf|dlygate|dlyb)} [$master getName]] || [dict exists $placed_names $name]} {
      lappend unexpected $name
    }
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
  set hold_limit [limit CHECK_HOLD_SHARE $hold_share_limit]
  set share [expr {$total > 0 ? 100.0 * $hold_area / $total : 0.0}]
  set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
  set kinds {}
  dict for {name count} $hold_masters {
    lappend kinds "$count $name"
  }
  report hold_buffers [expr {$total > 0 && $share < $hold_limit && ![llength $unexpected]}] \
    [format "%d cells (%s), %.0f of %.0f um2 standard-cell area, %.2f%% (under %.1f%%), %d fill and %d tap cells left out%s" \
      $hold_count [expr {[llength $kinds] ? [join $kinds {, }] : {none}}] $hold_area $total $share $hold_limit \
      $fill $taps [expr {[llength $unexpected] ? ", not from hold repair: [lrange $unexpected 0 9]" : ""}]]
}

# Macro orientation: the edge that holds a macro's signal pins faces the logic, which lies toward the
# die's horizontal centre line, and never lies on the core's boundary.
set centre_y [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]
set wrong {}
foreach inst $macros {
  set box [$inst getBBox]
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  if {![llength $ys]} {
    continue
  }
  set low [expr {[tcl::mathfunc::min {*}$ys] - [$box yMin]}]
  set high [expr {[$box yMax] - [tcl::mathfunc::max {*}$ys]}]
  set edge [expr {$low < $high ? "bottom" : "top"}]
  set middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set facing [expr {($edge eq "bottom" && $middle > $centre_y) || ($edge eq "top" && $middle < $centre_y)}]
  set pin_y [expr {$edge eq "bottom" ? [um [$box yMin]] : [um [$box yMax]]}]
  set on_boundary [expr {abs($pin_y - [lindex $core_box 1]) < 1 || abs($pin_y - [lindex $core_box 3]) < 1}]
  if {!$facing || $on_boundary} {
    lappend wrong "[$inst getName]:[$inst getOrient]"
  }
}
report orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros, pins away from the logic: [expr {[llength $wrong] ? $wrong : {none}}]"

# Pin sides and windows: the partition's gap east of its south macros; the top's band between the partition
# rows, the AXI spine between the north partitions and the channel between the south ones
set windows [dict create]
set gap_west [lindex $core_box 0]
set partitions {}
set partition_names {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "acq_channel"} {
    set row [expr {[um [$box yMin]] + [um [$box yMax]] > [um [$die yMax]] ? "north" : "south"}]
    set column [expr {[um [$box xMin]] + [um [$box xMax]] > [um [$die xMax]] ? "east" : "west"}]
    dict set partitions ${row}_$column [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    dict set partition_names ${row}_$column [$inst getName]
  } elseif {[um [$box yMin]] < [lindex $core_box 1] + 1} {
    set gap_west [expr {max($gap_west, [um [$box xMax]] + $halo)}]
  }
}
if {[dict size $partitions] == 0} {
  dict set windows gap [list $gap_west [lindex $core_box 2]]
}
if {[dict size $partitions] == 4} {
  dict set windows spine [list [lindex [dict get $partitions north_west] 2] [lindex [dict get $partitions north_east] 0]]
  dict set windows channel [list [lindex [dict get $partitions south_west] 2] [lindex [dict get $partitions south_east] 0]]
  dict set windows band [list [lindex [dict get $partitions south_west] 3] [lindex [dict get $partitions north_west] 1]]
}

set pin_rules [dict get $target pins]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set rule ""
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$rule eq "" || ![llength $bpins]} {
    lappend misplaced "$name:unplaced"
    continue
  }
  lassign $rule pattern side window
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set actual ""
  if {[$box yMin] == [$die yMin]} { set actual bottom }
  if {[$box yMax] == [$die yMax]} { set actual top }
  if {[$box xMin] == [$die xMin]} { set actual left }
  if {[$box xMax] == [$die xMax]} { set actual right }
  set along [expr {$side in {bottom top} ? [um [$box xMin]] : [um [$box yMin]]}]
  if {$actual ne $side} {
    lappend misplaced "$name:$actual"
  } elseif {![dict exists $windows $window]} {
    lappend misplaced "$name:no_$window"
  } elseif {$along < [lindex [dict get $windows $window] 0] || $along > [lindex [dict get $windows $window] 1]} {
    lappend misplaced "$name:outside_$window"
  }
}
set window_text {}
dict for {window span} $windows {
  lappend window_text [format "%s %.0f-%.0f" $window {*}$span]
}
report pin_sides [expr {[llength $misplaced] == 0 && $pins > 0}] \
  "$pins ports ([join $window_text {, }] um), misplaced: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : {none}}]"

# Channels between the partitions, from their outlines, with the room left inside their halos
proc gap {first second axis} {
  global partitions
  lassign [dict get $partitions $first] x0 y0 x1 y1
  lassign [dict get $partitions $second] u0 v0
  return [expr {$axis eq "x" ? $u0 - $x1 : $v0 - $y1}]
}

if {[dict exists $target channel] && [dict size $partitions] != 4} {
  foreach item {channel spine band} {
    report $item 0 "[dict size $partitions] partitions found, 4 expected"
  }
} elseif {[dict exists $target channel]} {
  set channel [gap south_west south_east x]
  set wanted [limit CHECK_CHANNEL_WIDTH [dict get $target channel]]
  report channel [expr {$channel > 0 && $channel <= $wanted}] \
    [format "%.2f um between %s and %s (at most %.1f), %.2f um between their halos" $channel \
      [dict get $partition_names south_west] [dict get $partition_names south_east] $wanted [expr {$channel - 2 * $halo}]]

  set spine [gap north_west north_east x]
  set wanted [dict get $target spine]
  report spine [expr {abs($spine / $wanted - 1) <= $outline_tolerance}] \
    [format "%.2f um between %s and %s (plan %.0f, within %.0f%%), %.2f um between their halos" $spine \
      [dict get $partition_names north_west] [dict get $partition_names north_east] $wanted \
      [expr {100 * $outline_tolerance}] [expr {$spine - 2 * $halo}]]

  set band_west [gap south_west north_west y]
  set band_east [gap south_east north_east y]
  set wanted [dict get $target band]
  report band [expr {abs($band_west / $wanted - 1) <= $outline_tolerance && abs($band_east / $wanted - 1) <= $outline_tolerance}] \
    [format "%.2f um west and %.2f um east between the partition rows (plan %.0f, within %.0f%%)" \
      $band_west $band_east $wanted [expr {100 * $outline_tolerance}]]
}

# Scan chains, traced from scan_in[k] through each flop's SCD and Q to scan_out[k]
proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_|dlygate|dlyb|inv_)} [[$inst getMaster] getName]]
}

# Scan inputs, partition scan pins and the scan_out port reached from a net through buffers and
# inverters, each with the inversions, buffers and hold buffers on the way
proc chain_loads {net} {
  set found {}
  set nets [list [list $net 0 0 0]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lassign $current current inversions buffers holds
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inversions $buffers $holds]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
        lappend found [list $inst $inversions $buffers $holds]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend found [list $iterm $inversions $buffers $holds]
      } elseif {[is_buffer $inst] && [$iterm isInputSignal]} {
        set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
        set hold [regexp {(^|/)hold[0-9]+$} [$inst getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inversions + $inverting}] [expr {$buffers + 1}] \
              [expr {$holds + $hold}]]
          }
        }
      }
    }
  }
  return $found
}

set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}
set lengths {}
set chain_faults {}
set chained 0
set repeaters 0
set hold_repeaters 0
set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "$chain:no_scan_in"
    lappend lengths 0
    continue
  }
  set length 0
  set last ""
  set next [chain_loads [$bterm getNet]]
  while {1} {
    if {[llength $next] != 1} {
      lappend chain_faults "$chain:forks_[llength $next]_after_$length"
      break
    }
    lassign [lindex $next 0] item inversions buffers holds
    incr repeaters $buffers
    incr hold_repeaters $holds
    if {$inversions % 2} {
      lappend chain_faults "$chain:inverted_after_$length"
    }
    if {[string match "*dbITerm*" $item]} {
      lappend chain_faults "$chain:reaches_[[$item getInst] getName]"
      break
    }
    if {[string match "*dbBTerm*" $item]} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        lappend chain_faults "$chain:reaches_[$item getName]"
      }
      break
    }
    incr length
    set last [$item getName]
    set next [chain_loads [[$item findITerm Q] getNet]]
    if {$length > $flops} {
      lappend chain_faults "$chain:loop"
      break
    }
  }
  if {[string match *first_stage* $last]} {
    lappend chain_faults "$chain:ends_on_$last"
  }
  lappend lengths $length
  incr chained $length
}
# The other scan ports run through a partition's own chain, in at scan_in[j] and back from scan_out[j]
set partition_pins 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[string match scan_in* [[$iterm getMTerm] getName]]} {
      incr partition_pins
    }
  }
}
set passed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || $chain < $chains} {
    continue
  }
  set next [expr {[$bterm getNet] eq "NULL" ? {} : [chain_loads [$bterm getNet]]}]
  set pin [lindex $next 0 0]
  if {[llength $next] != 1 || ![string match "*dbITerm*" $pin]} {
    lappend chain_faults "$chain:misses_partitions"
    continue
  }
  set partition_out [[$pin getInst] findITerm [string map {scan_in scan_out} [[$pin getMTerm] getName]]]
  set back [expr {$partition_out eq "NULL" || [$partition_out getNet] eq "NULL" ? {} : [chain_loads [$partition_out getNet]]}]
  set port [lindex $back 0 0]
  if {[llength $back] != 1 || ![string match "*dbBTerm*" $port] || [$port getName] ne "scan_out\[$chain\]"} {
    lappend chain_faults "$chain:lost_after_[[$pin getInst] getName]"
    continue
  }
  incr passed
}
if {$passed != $partition_pins} {
  lappend chain_faults "${passed}_of_${partition_pins}_partition_chains"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set balanced [expr {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest}]
set through [expr {$partition_pins ? ", $passed partition chains through the level" : ""}]
report scan_chains [expr {[llength $chain_faults] == 0 && $chained == $flops && $flops > 0}] \
  "$chains chains of $lengths flops, $chained of $flops scan flops, $repeaters buffers ($hold_repeaters for hold) on the way$through, faults: [expr {[llength $chain_faults] ? $chain_faults : {none}}]"
report scan_balance $balanced "lengths $shortest to $longest, within [expr {round(100 * $chain_balance)}]%"

# Routing layers: the flow's signal layers and the grid's layers against the limits
set limits [read [open $root/signoff/$design.limits.toml]]
regexp {top_layer = "([^"]+)"} $limits -> top_layer
regexp {top_supply_layer = "([^"]+)"} $limits -> top_supply_layer
set max_layer [flow_setting MAX_ROUTING_LAYER]
set min_layer [flow_setting MIN_ROUTING_LAYER]
report signal_layers [expr {$max_layer eq $top_layer && $min_layer eq "Metal2"}] \
  "flow routes $min_layer to $max_layer, limit top layer $top_layer"

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
report pin_layers [expr {[llength $high_pins] == 0}] "signal pins above $top_layer: [expr {[llength $high_pins] ? $high_pins : {none}}]"

set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $supply_layers]]
set pin_layers [lsort [dict keys $supply_pin_layers]]
set highest_level 0
foreach layer $grid_layers {
  set highest_level [expr {max($highest_level, [[$tech findLayer $layer] getRoutingLevel])}]
}
report grid_layers [expr {"Metal1" in $grid_layers && $highest_level == [[$tech findLayer $top_supply_layer] getRoutingLevel]}] \
  "grid on $grid_layers, limit top supply layer $top_supply_layer"
report supply_pins [expr {$pin_layers eq [list $top_supply_layer]}] "supply pins on $pin_layers"

# Spare groups: each complete, with its own masters, inputs on its ties and outputs open. Flops may drive
# the scan chain only, and are left free of dont_touch. Groups in the level's regions without flops hold the gates
# and their ties only.
set spare_roles {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 inv sg13g2_inv_2 buf sg13g2_buf_2 diode sg13g2_antennanp
  tie_low_0 sg13g2_tielo tie_low_1 sg13g2_tielo tie_low_2 sg13g2_tielo tie_high sg13g2_tiehi
}
# A metal-only fix lists the spares that it used, whose pins are then the fix's
set spares_used [dict create]
if {[info exists ::env(CHECK_FIX_COUNTS)]} {
  if {![file exists $::env(CHECK_FIX_COUNTS)]} {
    puts "FAIL  setup          no fix counts $::env(CHECK_FIX_COUNTS)"
    exit 1
  }
  set file [open $::env(CHECK_FIX_COUNTS)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s+(gate|register) \S+ on (spare_[0-9]+_\S+)} $line -> kind name]} {
      dict set spares_used $name 1
    }
  }
  close $file
  if {![dict size $spares_used]} {
    puts "FAIL  setup          $::env(CHECK_FIX_COUNTS) names no spare"
    exit 1
  }
}
set spare_groups [dict create]
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> group role]} {
    dict lappend spare_groups $group [list $role $inst]
    set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
  }
}
# A group whose centre lies in a region of SPARE_NO_FLOPS holds gates only, without the flops and their tie
set no_flops [flow_setting SPARE_NO_FLOPS]
set gate_groups 0
set spare_faults {}
dict for {group members} $spare_groups {
  set roles [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign $member role inst
    dict set roles $role $inst
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [um [expr {$sum_x / [llength $members]}]]
  set y [um [expr {$sum_y / [llength $members]}]]
  set flops 1
  foreach region $no_flops {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set flops 0
    }
  }
  incr gate_groups [expr {!$flops}]
  foreach {role master_name} $spare_roles {
    set wanted [expr {$flops || $role ni {flop_0 flop_1 tie_high}}]
    if {!$wanted} {
      if {[dict exists $roles $role]} {
        lappend spare_faults "spare_${group}_$role in a group without flops"
      }
      continue
    }
    if {![dict exists $roles $role]} {
      lappend spare_faults "spare_${group}_$role missing"
      continue
    }
    set inst [dict get $roles $role]
    # Repairs may size a spare flop up, as the one that drives a chain's scan_out
    if {[[$inst getMaster] getName] ne $master_name
        && !([string match flop_* $role] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]])} {
      lappend spare_faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {![$inst isDoNotTouch] && ![string match flop_* $role]} {
      lappend spare_faults "[$inst getName] is not dont_touch"
    }
    if {[dict exists $spares_used [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} && $role ne "diode"} {
        set tied 0
        if {$net ne "NULL"} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
              set tied 1
            }
          }
        }
        if {!$tied} {
          lappend spare_faults "[$inst getName]/$pin is not tied"
        }
      } elseif {$role eq "diode" && [$iterm isInputSignal] && $net ne "NULL"} {
        lappend spare_faults "[$inst getName]/$pin is not open"
      } elseif {[$iterm isOutputSignal] && ![string match tie_* $role] && $net ne "NULL"} {
        # The chain wire from a flop's Q may carry the antenna repair's diodes
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD" && ![is_buffer [$load getInst]]
              && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend spare_faults "[$inst getName]/$pin drives [[$load getInst] getName]"
          }
        }
        if {![string match flop_* $role] && [llength [$net getITerms]] > 1} {
          lappend spare_faults "[$inst getName]/$pin is not open"
        }
      }
    }
  }
}
# Reach: every cell of the placement within the level's reach of a group, measured between centres (Manhattan).
# Cells that the tree and the repairs add later are left out, because a fix does not rewire them.
set reach [flow_setting SPARE_REACH]
set dense [flow_setting SPARE_DENSE]
set group_centres {}
dict for {group members} $spare_groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set box [[lindex $member 1] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend group_centres [list [um [expr {$sum_x / [llength $members]}]] [um [expr {$sum_y / [llength $members]}]]]
}
set reach_names [dict create]
foreach inst [[expr {$stage eq "final" ? $placed_block : $block}] getInsts] {
  dict set reach_names [$inst getName] 1
}
set beyond 0
set worst_ratio 0.0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell" || [string match spare_* [$inst getName]]
      || ![dict exists $reach_names [$inst getName]] || ![llength $group_centres]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set local $reach
  foreach region $dense {
    lassign $region x0 y0 x1 y1 region_reach
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set local $region_reach
      break
    }
  }
  set nearest inf
  foreach centre $group_centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  if {$nearest > $local} {
    incr beyond
  }
  if {$nearest / $local > $worst_ratio} {
    set worst_ratio [expr {$nearest / $local}]
    set worst_cell [format "%s, %.0f um against %.0f" [$inst getName] $nearest $local]
  }
}
report spare_reach [expr {[llength $group_centres] && $beyond == 0}] \
  "$beyond cells beyond reach of a spare group, worst $worst_cell"

set spare_wanted [flow_setting SPARE_MIN_GROUPS]
report spares [expr {[dict size $spare_groups] >= $spare_wanted && [llength $spare_faults] == 0}] \
  [format "%d groups of at least %s, %d without flops, %.0f um2, %d cells used by a fix%s" [dict size $spare_groups] \
    $spare_wanted $gate_groups $spare_area [dict size $spares_used] \
    [expr {[llength $spare_faults] ? ", [llength $spare_faults] faults: [lrange $spare_faults 0 4]" : ""}]]

if {$failures} {
  puts "check_floorplan: $failures item(s) failed"
  exit 1
}
puts "check_floorplan: all items passed"
exit 0
