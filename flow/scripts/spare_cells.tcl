# Spare cell groups for metal-only fixes, placed by query over the standard-cell area after global placement.
# SPARE_REACH is the farthest that a standard cell may lie from a group in um (Manhattan), SPARE_DENSE lists
# regions {x0 y0 x1 y1 reach} in um with a reach of their own, SPARE_MIN_GROUPS is the level's share of groups,
# and a group whose centre lies in one of the regions {x0 y0 x1 y1} (um) of SPARE_NO_FLOPS holds no flops.
# Inputs are tied low, resets high, outputs left open but for the flops' Q nets, which the scan chains take.
# Gates and ties are dont_touch at once. The flops stay free: a dont_touch flop stops the tree builder, and the
# hold repair stops on a scan path into one (RSZ-3009).

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cells of a group, each with its tied inputs
set group_cells {
  flop_0 sg13g2_sdfrbpq_1 {D}
  flop_1 sg13g2_sdfrbpq_1 {D}
  nand2  sg13g2_nand2_1   {A B}
  nor2   sg13g2_nor2_1    {A B}
  aoi21  sg13g2_a21oi_1   {A1 A2 B1}
  oai21  sg13g2_o21ai_1   {A1 A2 B1}
  mux2   sg13g2_mux2_1    {A0 A1 S}
  xor2   sg13g2_xor2_1    {A B}
  inv    sg13g2_inv_2     {A}
  buf    sg13g2_buf_2     {A}
  diode  sg13g2_antennanp {}
}
set tie_fanout 7

# Keep-outs: macros and hardened blocks, and the placement blockages, which hold their halos (macro_halos.tcl)
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# Footprint: a stack of four rows, a flop on each of the first two and the gates and ties on the other two, narrow
# enough for the top's channel
set footprint_width [expr {round(18.0 * $units)}]
set footprint_height [expr {4 * $row_height}]

# Reach at a point: a dense region's own, else the plain one
set dense {}
if {[info exists ::env(SPARE_DENSE)]} {
  set dense $::env(SPARE_DENSE)
}
proc reach_at {x y dense units} {
  foreach region $dense {
    lassign $region x0 y0 x1 y1 reach
    if {$x >= $x0 * $units && $x < $x1 * $units && $y >= $y0 * $units && $y < $y1 * $units} {
      return [expr {$reach * $units}]
    }
  }
  return [expr {$::env(SPARE_REACH) * $units}]
}

# Free footprints, row by row: in each stretch of core that no keep-out crosses, every 10 um and flush with both
# ends, so that narrow channels get one too
set free_boxes {}
set step [expr {round(10 * $units)}]
for {set y [$core yMin]} {$y + $footprint_height <= [$core yMax]} {incr y $row_height} {
  set blocked {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < $y + $footprint_height && $y < $ky1} {
      lappend blocked [list $kx0 $kx1]
    }
  }
  set start [$core xMin]
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list [$core xMax] [$core xMax]]]] {
    lassign $span bx0 bx1
    set end [expr {min($bx0, [$core xMax])}]
    if {$end - $start >= $footprint_width} {
      for {set x $start} {$x + $footprint_width <= $end} {incr x $step} {
        lappend free_boxes [list $x $y [expr {$x + $footprint_width}] [expr {$y + $footprint_height}]]
      }
      lappend free_boxes [list [expr {$end - $footprint_width}] $y $end [expr {$y + $footprint_height}]]
    }
    set start [expr {max($start, $bx1)}]
  }
}

# Standard cells as placed, each with its reach and its distance to the nearest group
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [string match *SPACER* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend targets [list $x $y [reach_at $x $y $dense $units]]
}
# Where the level asks for it, every free footprint counts as a cell too, at its reach less the 15 um that a cell
# can lie from the nearest footprint's centre: the placement repair buffers long port nets along the top's
# channel, where global placement left no cell
if {[info exists ::env(SPARE_COVER_FREE)] && $::env(SPARE_COVER_FREE)} {
  foreach box $free_boxes {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    lappend targets [list $x $y [expr {[reach_at $x $y $dense $units] - 15 * $units}]]
  }
}
set distances [lrepeat [llength $targets] inf]

# Farthest first: the cell worst off against its reach gets a group at the free footprint nearest to it, until
# every cell is within reach and the level has its share of groups
set boxes {}
set unreachable {}
while 1 {
  set worst -1
  set worst_ratio 0.0
  set index 0
  foreach target $targets distance $distances {
    set ratio [expr {$distance / double([lindex $target 2])}]
    if {$ratio > $worst_ratio} {
      set worst_ratio $ratio
      set worst $index
    }
    incr index
  }
  if {$worst_ratio <= 1.0 && [llength $boxes] >= $::env(SPARE_MIN_GROUPS)} {
    break
  }
  lassign [lindex $targets $worst] x y
  set best ""
  foreach box $free_boxes {
    set distance [expr {abs(([lindex $box 0] + [lindex $box 2]) / 2 - $x) + abs(([lindex $box 1] + [lindex $box 3]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "no free footprint for spare group [llength $boxes]"
  }

  # A cell that no free footprint is within reach of is left, and counted
  if {$best_distance > [lindex $targets $worst 2] && $worst_ratio > 1.0} {
    lset distances $worst 0
    lappend unreachable [lindex $targets $worst]
    continue
  }
  lappend boxes $best
  set kept {}
  foreach box $free_boxes {
    if {![overlaps $box [list $best]]} {
      lappend kept $box
    }
  }
  set free_boxes $kept
  lassign $best x0 y0 x1 y1
  set centre_x [expr {($x0 + $x1) / 2}]
  set centre_y [expr {($y0 + $y1) / 2}]
  set updated {}
  foreach target $targets distance $distances {
    lappend updated [expr {min($distance, abs([lindex $target 0] - $centre_x) + abs([lindex $target 1] - $centre_y))}]
  }
  set distances $updated
}
set farthest 0.0
foreach target $targets distance $distances {
  set farthest [expr {max($farthest, $distance / double($units))}]
}

# Regions whose groups hold gates only: the clock structure has no tap there (specification, section Spare cells)
set no_flops {}
if {[info exists ::env(SPARE_NO_FLOPS)]} {
  set no_flops $::env(SPARE_NO_FLOPS)
}
proc holds_flops {box no_flops units} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $units}]
  set y [expr {($y0 + $y1) / 2.0 / $units}]
  foreach region $no_flops {
    lassign $region rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      return 0
    }
  }
  return 1
}

# Groups
set clock_net [[$block findBTerm clk_core] getNet]
set group 0
set gate_groups 0
set locked {}
foreach box $boxes {
  lassign $box x0 y0
  set prefix [format "spare_%02d" $group]
  set flops [holds_flops $box $no_flops $units]
  if {!$flops} {
    incr gate_groups
  }

  # Cells: a flop on each of the first two rows, gates on the third and fourth; without flops, gates on the first two
  set tied {}
  set untouched {}
  set flop_row 0
  set gate_x $x0
  set gate_row [expr {$flops ? 2 : 0}]
  foreach {role master_name inputs} $group_cells {
    if {!$flops && [string match flop_* $role]} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
    set width [[$inst getMaster] getWidth]
    if {[string match flop_* $role]} {
      $inst setLocation $x0 [expr {$y0 + $flop_row * $row_height}]
      incr flop_row
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm Q] connect [odb::dbNet_create $block "${prefix}_${role}_q"]
    } else {
      if {$gate_x + $width > $x0 + $footprint_width} {
        set gate_x $x0
        incr gate_row
      }
      $inst setLocation $gate_x [expr {$y0 + $gate_row * $row_height}]
      set gate_x [expr {$gate_x + $width}]
      lappend untouched $inst
    }
    $inst setPlacementStatus PLACED
    foreach pin $inputs {
      lappend tied [$inst findITerm $pin]
    }
  }

  # Ties: inputs low, seven to a tie cell, and the flops' resets high
  set ties 0
  for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "${prefix}_tie_low_$ties"]
    $tie setLocation $gate_x [expr {$y0 + $gate_row * $row_height}]
    set gate_x [expr {$gate_x + [[$tie getMaster] getWidth]}]
    set net [odb::dbNet_create $block "${prefix}_low_$ties"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setPlacementStatus PLACED
    lappend untouched $tie $net
    incr ties
  }
  if {$flops} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${prefix}_tie_high"]
    $tie setLocation $gate_x [expr {$y0 + $gate_row * $row_height}]
    set net [odb::dbNet_create $block "${prefix}_high"]
    [$tie findITerm L_HI] connect $net
    foreach role {flop_0 flop_1} {
      [[$block findInst "${prefix}_$role"] findITerm RESET_B] connect $net
    }
    $tie setPlacementStatus PLACED
    lappend untouched $tie $net
  }

  lappend locked {*}$untouched
  incr group
}

# dont_touch only once connected, supplies included, since it locks the pins and global_connect skips such cells
global_connect
foreach object $locked {
  $object setDoNotTouch 1
}
puts [format "Spare cells: %d groups, %d of them without flops, the farthest cell %.0f um from a group, %d cells with no free footprint within reach" \
  $group $gate_groups $farthest [llength $unreachable]]
