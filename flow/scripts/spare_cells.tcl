# Spare cell groups for metal-only fixes, placed by query over the standard-cell area after global placement.
# SPARE_PITCH is the spacing in um, SPARE_DENSE lists regions {x0 y0 x1 y1 pitch} in um with a spacing of
# their own, and SPARE_MIN_GROUPS is the level's share of groups.
# Inputs are tied low, resets high, outputs left open. Gates and ties are dont_touch at once. The flops stay
# free until the tree is built, because a dont_touch flop stops the tree builder, and post_cts.tcl fixes them.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $units)}]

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
}
set tie_fanout 7

# Keep-outs: macros and hardened blocks with their halos, and placement blockages
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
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

# Footprint: the two flops on one row and the gates and ties on the row above, with a row of margin each side
set footprint_width [expr {round(40.0 * $units)}]
set footprint_height [expr {4 * $row_height}]

# Pitch at a point: a dense region's own, else the plain one
set dense {}
if {[info exists ::env(SPARE_DENSE)]} {
  set dense $::env(SPARE_DENSE)
}
proc pitch_at {x y pitch} {
  upvar #0 dense dense units units
  foreach region $dense {
    lassign $region x0 y0 x1 y1 region_pitch
    if {$x >= $x0 * $units && $x < $x1 * $units && $y >= $y0 * $units && $y < $y1 * $units} {
      return [expr {round($region_pitch * $units)}]
    }
  }
  return [expr {round($pitch * $units)}]
}

# Footprints by a raster over the core, every 20 um and every second row. A free footprint is taken unless one
# already taken lies within the local pitch in both x and y, so narrow strips between macros get groups too.
proc footprints {pitch} {
  upvar #0 core core units units keepouts keepouts row_height row_height
  upvar #0 footprint_width footprint_width footprint_height footprint_height
  set step [expr {round(20 * $units)}]
  set taken {}
  for {set y [$core yMin]} {$y + $footprint_height <= [$core yMax]} {incr y [expr {2 * $row_height}]} {
    for {set x [$core xMin]} {$x + $footprint_width <= [$core xMax]} {incr x $step} {
      set box [list $x $y [expr {$x + $footprint_width}] [expr {$y + $footprint_height}]]
      if {[overlaps $box $keepouts]} {
        continue
      }
      set local [pitch_at [expr {$x + $footprint_width / 2}] [expr {$y + $footprint_height / 2}] $pitch]
      set near 0
      foreach other $taken {
        if {abs([lindex $other 0] - $x) < $local && abs([lindex $other 1] - $y) < $local} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend taken $box
      }
    }
  }
  return $taken
}

# The plain pitch shrinks in steps of 5% until the level's share of groups fits
set pitch $::env(SPARE_PITCH)
set boxes [footprints $pitch]
while {[llength $boxes] < $::env(SPARE_MIN_GROUPS)} {
  set pitch [expr {$pitch * 0.95}]
  if {$pitch < 50} {
    utl::error FLW 930 "[llength $boxes] spare groups fit at a pitch of 50 um, $::env(SPARE_MIN_GROUPS) wanted"
  }
  set boxes [footprints $pitch]
}

# Groups
set clock_net [[$block findBTerm clk_core] getNet]
set group 0
foreach box $boxes {
  lassign $box x0 y0
  set prefix [format "spare_%02d" $group]

  # Cells: flops on the first row, gates on the second
  set tied {}
  set untouched {}
  set flop_x [expr {$x0 + $row_height}]
  set gate_x $flop_x
  foreach {role master_name inputs} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$role"]
    if {[string match flop_* $role]} {
      $inst setLocation $flop_x [expr {$y0 + $row_height}]
      set flop_x [expr {$flop_x + [[$inst getMaster] getWidth]}]
      [$inst findITerm CLK] connect $clock_net
    } else {
      $inst setLocation $gate_x [expr {$y0 + 2 * $row_height}]
      set gate_x [expr {$gate_x + [[$inst getMaster] getWidth]}]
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
    $tie setLocation $gate_x [expr {$y0 + 2 * $row_height}]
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
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "${prefix}_tie_high"]
  $tie setLocation $gate_x [expr {$y0 + 2 * $row_height}]
  set net [odb::dbNet_create $block "${prefix}_high"]
  [$tie findITerm L_HI] connect $net
  foreach role {flop_0 flop_1} {
    [[$block findInst "${prefix}_$role"] findITerm RESET_B] connect $net
  }
  $tie setPlacementStatus PLACED
  lappend untouched $tie $net

  # dont_touch only once connected, since it locks the pins
  foreach object $untouched {
    $object setDoNotTouch 1
  }
  incr group
}
puts [format "Spare cells: %d groups, plain pitch %.0f um" $group $pitch]
