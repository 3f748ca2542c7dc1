# Boundary diodes kept over their gates' pins in the kit ECO (flow/scripts/kit_eco.tcl), ahead of its
# legalisation, with every unchanged cell LOCKED and the ECO's new and changed cells PLACED.
# The flow puts each diode of a block's pin a few rows above or below the gate that it protects, with its pin
# over the gate's input pin, so that a Metal2 wire joins the two (flow/scripts/boundary_antennas.tcl). The
# kit ECO swaps most of those gates for a cell of another width, or puts new cells on their nets, which can
# leave the diode's pin beside the new gate's instead of over it. For each gate that the diodes protect here
# (in the partition the standard-cell inputs that an input port drives, at the top those that a partition
# output drives) without a diode of its net over its pin:
# - a new or changed gate moves along its row until its pin lies over the diode's, on free sites, mirrored
#   left to right where that brings its pin over;
# - an unchanged gate gets the net's diode that stands over no gate moved over its pin, on free sites within
#   four rows;
# and the moved cell is held FIRM through the legalisation. A gate left without one is printed.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set overlap [expr {round(0.3 * $units)}]
set reach_rows 4
set partition [expr {$::env(DESIGN_NAME) eq "acq_channel"}]

# Rows, and the spans that the placed cells, macro halos and hard blockages take in each
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [expr {[$box yMax] - [$box yMin]}] \
    [$row getSpacing]]
}
array unset ::align_taken
array set ::align_taken {}
proc align_take {rows x0 y0 x1 y1 owner} {
  foreach row $rows {
    lassign $row y xmin xmax orient height
    if {$y < $y1 && $y + $height > $y0 && $xmin < $x1 && $xmax > $x0} {
      lappend ::align_taken($y) [list $x0 $x1 $owner]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    align_take $rows [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]
  } else {
    align_take $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    align_take $rows [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""
  }
}
proc align_free {y x0 x1 owner} {
  if {![info exists ::align_taken($y)]} {
    return 1
  }
  foreach span $::align_taken($y) {
    lassign $span left right name
    if {$name ne $owner && $x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return 1
}
proc align_move {inst x y orient} {
  set name [$inst getName]
  foreach row_y [array names ::align_taken] {
    set kept {}
    foreach span $::align_taken($row_y) {
      if {[lindex $span 2] ne $name} {
        lappend kept $span
      }
    }
    set ::align_taken($row_y) $kept
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::align_taken($y) [list [$box xMin] [$box xMax] $name]
  lappend ::diode_align_held $inst
}

proc pin_span {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box xMax]]
}
# A diode over a gate's pin: their pins overlap in x by the overlap, within the reach in rows
proc over_pin {diode gate_iterm overlap reach} {
  lassign [pin_span [$diode findITerm A]] d0 d1
  lassign [pin_span $gate_iterm] g0 g1
  set diode_box [$diode getBBox]
  set gate_box [[$gate_iterm getInst] getBBox]
  set rows_apart [expr {abs([$diode_box yMin] - [$gate_box yMin])}]
  return [expr {[expr {min($d1, $g1) - max($d0, $g0)}] >= $overlap && $rows_apart <= $reach}]
}

set ::diode_align_held {}
set moved_gates 0
set moved_diodes 0
set left {}
set row_height [lindex $rows 0 4]
set reach [expr {$reach_rows * $row_height}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set diodes {}
  set gates {}
  set from_block 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "sg13g2_antennanp"} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isOutputSignal] && [$master getName] eq "acq_channel"} {
      set from_block 1
    } elseif {[$iterm isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
      lappend gates $iterm
    }
  }
  if {$partition} {
    set from_block 0
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set from_block 1
      }
    }
  }
  if {!$from_block || ![llength $diodes] || ![llength $gates]} {
    continue
  }
  set free_diodes $diodes
  set unserved {}
  foreach gate $gates {
    set served 0
    foreach diode $diodes {
      if {[over_pin $diode $gate $overlap $reach]} {
        set served 1
        set free_diodes [lsearch -all -inline -not -exact $free_diodes $diode]
      }
    }
    if {!$served} {
      lappend unserved $gate
    }
  }
  foreach gate $unserved {
    set inst [$gate getInst]
    set done 0
    if {[$inst getPlacementStatus] eq "PLACED"} {
      # A new or changed gate moves along its row over the nearest diode's pin, as it stands or mirrored
      # left to right, which takes its pin to the other side
      lassign [pin_span $gate] g0 g1
      set gate_box [$inst getBBox]
      set width [expr {[$gate_box xMax] - [$gate_box xMin]}]
      set y [$gate_box yMin]
      set o0 [expr {$g0 - [$gate_box xMin]}]
      set o1 [expr {$g1 - [$gate_box xMin]}]
      set orient [$inst getOrient]
      set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
      set best {}
      foreach diode $diodes {
        set diode_box [$diode getBBox]
        if {abs([$diode_box yMin] - $y) > $reach} {
          continue
        }
        lassign [pin_span [$diode findITerm A]] d0 d1
        foreach {try_orient p0 p1} [list $orient $o0 $o1 $mirror [expr {$width - $o1}] [expr {$width - $o0}]] {
          foreach row $rows {
            lassign $row row_y xmin xmax row_orient height site
            if {$row_y != $y} {
              continue
            }
            set centre [expr {($d0 + $d1 - $p0 - $p1) / 2}]
            set base [expr {$xmin + (($centre - $xmin) / $site) * $site}]
            for {set k -4} {$k <= 4} {incr k} {
              set x [expr {$base + $k * $site}]
              if {$x < $xmin || $x + $width > $xmax ||
                  min($x + $p1, $d1) - max($x + $p0, $d0) < $overlap} {
                continue
              }
              if {[align_free $y $x [expr {$x + $width}] [$inst getName]]} {
                set distance [expr {abs($x - $centre)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                  set best [list $distance $x $try_orient]
                }
              }
            }
          }
        }
      }
      if {$best ne {}} {
        align_move $inst [lindex $best 1] $y [lindex $best 2]
        incr moved_gates
        set done 1
      }
    }
    if {!$done && [llength $free_diodes]} {
      # The net's spare diode over the gate's pin, within the reach in rows
      set diode [lindex $free_diodes 0]
      set diode_box [$diode getBBox]
      set width [expr {[$diode_box xMax] - [$diode_box xMin]}]
      set origin [$diode_box xMin]
      lassign [pin_span [$diode findITerm A]] d0 d1
      lassign [pin_span $gate] g0 g1
      set gate_box [$inst getBBox]
      set best {}
      foreach row $rows {
        lassign $row row_y xmin xmax orient height site
        set rows_apart [expr {abs($row_y - [$gate_box yMin])}]
        if {$rows_apart == 0 || $rows_apart > $reach} {
          continue
        }
        set low [expr {$g0 + $overlap - ($d1 - $origin)}]
        set high [expr {$g1 - $overlap - ($d0 - $origin)}]
        set low [expr {$xmin + (($low - $xmin + $site - 1) / $site) * $site}]
        set centre [expr {($g0 + $g1) / 2 - ($d0 + $d1) / 2 + $origin}]
        for {set x $low} {$x <= $high} {incr x $site} {
          if {$x < $xmin || $x + $width > $xmax || ![align_free $row_y $x [expr {$x + $width}] [$diode getName]]} {
            continue
          }
          set distance [expr {$rows_apart + abs($x - $centre)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $x $row_y $orient]
          }
        }
      }
      if {$best ne {}} {
        lassign $best distance x y orient
        align_move $diode $x $y $orient
        set free_diodes [lrange $free_diodes 1 end]
        incr moved_diodes
        set done 1
      }
    }
    if {!$done} {
      lappend left "[$inst getName]/[[$gate getMTerm] getName] on [$net getName]"
    }
  }
}
puts "KIT-ECO diodes aligned: $moved_gates gates moved over their diodes, $moved_diodes diodes moved over their gates,\
  [llength $left] gates left without a diode over their pin"
foreach entry $left {
  puts "KIT-ECO gate without a diode over its pin: $entry"
}

# Orientation that matches the row, kept mirrored left to right where it was, for kit_eco.tcl to call after
# its legalisation: in the partition's kit ECO of the diodes over their gates run, one buffer, hold7629, came
# out as R0 in a flipped row, with its VDD pin on the VSS rail, and the final report stopped (PSM-0069).
proc align_row_orients {block} {
  set row_orients [dict create]
  foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
  }
  set fixed 0
  foreach inst [$block getInsts] {
    set y [[$inst getBBox] yMin]
    if {[[$inst getMaster] isBlock] || ![dict exists $row_orients $y] ||
        [$inst getPlacementStatus] in {NONE UNPLACED FIXED COVER}} {
      continue
    }
    set orient [$inst getOrient]
    set want [dict get {R0 {R0 MY} MX {MX R180}} [dict get $row_orients $y]]
    if {$orient in $want} {
      continue
    }
    set swap [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
    if {$swap ni $want} {
      error "KIT-ECO [$inst getName] is $orient in a row of [dict get $row_orients $y]"
    }
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient $swap
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr fixed
  }
  puts "KIT-ECO orientations matched to their rows: $fixed"
  return $fixed
}
