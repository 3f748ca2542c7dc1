# Antenna diodes at the pins of hardened blocks, after the last repair of global routing
# The flow's antenna check sees a gate inside a block only through the block's LEF, which may leave out the
# block's own wire or give no antenna area at all, so each net below gets a diode beside the block's pin or the
# gate, where the router joins it low in the stack. The diodes go in after the repairs, whose buffers would
# otherwise take the pin onto a new net and leave its diode behind. Clock nets are left to the tree, and a tie
# cell's net, which the flow's tie repair keeps short beside its one load, needs none.
# - At the top, every net that ends on a partition input gets a diode beside the partition pin, and each top
#   gate that a partition output drives gets one beside it: the partition's abstract carries no antenna areas.
# - In a partition, each gate that an input port drives gets a diode beside it. The top's wire to the port,
#   which the partition's own check never sees, joins that gate.
# - Every SRAM input gets a diode beside its pin. The SRAM's LEF counts its own wire, up to 41% of the
#   rule's ratio, and the repair after routing has left such nets above the ratio on the layout.
# Each diode goes on the free sites nearest its gate or pin, and is held there, with its gate, while the
# legaliser moves the other cells aside. Left to the legaliser in a full row, a diode had ended 37 um from its
# gate, and the router joined the two through Metal5, which protects nothing below it.
# The partition sources this as the flow's hook after global routing and routes the changed nets here; the
# top sources it as the last step of its repair after global routing (grt_repair.tcl), which routes them.
source $::env(ACQ_FLOW)/scripts/wide_legalise.tcl

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "boundary antennas: no sg13g2_antennanp master"
}
array set ::diode_counts {partition 0 port 0 sram 0}

proc add_diode {block master net x y kind {orient R0}} {
  set name "boundary_antenna_[expr {$::diode_counts(partition) + $::diode_counts(port) + $::diode_counts(sram)}]"
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::diode_counts($kind)
  return $diode
}

# Rows, and the spans that a held diode may not cover: fixed cells, hard blockages, macro halos and gates that
# are held beside their diodes
set diode_width [$diode_master getWidth]
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [expr {[$box yMax] - [$box yMin]}] \
    [$row getSpacing]]
}
array set ::taken {}
proc take {x0 y0 x1 y1} {
  foreach row $::rows {
    lassign $row y xmin xmax orient height
    if {$y < $y1 && $y + $height > $y0 && $xmin < $x1 && $xmax > $x0} {
      lappend ::taken($y) [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED NONE UNPLACED}} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The free spot nearest to the box x0..x1, y0..y1 within reach, as {distance x y orient}, or empty. Placed cells
# do not count, since the legaliser moves them aside.
proc nearest_spot {x0 x1 y0 y1 width reach} {
  set best {}
  foreach row $::rows {
    lassign $row y xmin xmax orient height site
    set dy [expr {$y > $y1 ? $y - $y1 : ($y + $height < $y0 ? $y0 - $y - $height : 0)}]
    if {$dy > $reach || $xmax < $x0 - $reach || $xmin > $x1 + $reach} {
      continue
    }
    set spans {}
    if {[info exists ::taken($y)]} {
      set spans [lsort -integer -index 0 $::taken($y)]
    }
    set left $xmin
    foreach span [concat $spans [list [list $xmax $xmax]]] {
      lassign $span span_left span_right
      set low [expr {$xmin + (($left - $xmin + $site - 1) / $site) * $site}]
      set high [expr {$xmin + (($span_left - $width - $xmin) / $site) * $site}]
      if {$span_left - $width >= $xmin && $high >= $low} {
        foreach want [list $x1 [expr {$x0 - $width}]] {
          set x [expr {$want < $low ? $low : ($want > $high ? $high : $want)}]
          set x [expr {$xmin + (($x - $xmin) / $site) * $site}]
          set dx [expr {$x > $x1 ? $x - $x1 : ($x + $width < $x0 ? $x0 - $x - $width : 0)}]
          set distance [expr {$dx + $dy}]
          if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 0])} {
            set best [list $distance $x $y $orient]
          }
        }
      }
      if {$span_right > $left} {
        set left $span_right
      }
    }
  }
  return $best
}

# A gate's diode goes in a row above or below the gate, at most four rows away, with its pin over the
# gate's input pin, where a Metal2 wire in the layer's own direction joins the two. Beside the gate in its own
# row, the router joined the two pins across the row on Metal3 (88 of the partition's 329 diodes in the clean
# run of commit 10bb55c), which is above the Metal2 on which the port's wire reached 8 of those gates; with the
# next row alone, 25 of the 97 gates found no free place over their pin, among the port gates held beside each
# other, and 2 of those were joined above their port's wire. Every gate is first given a diode in the next row
# where one is free, and only then the others one within four rows. The free spot nearest to the gate, at most
# ROWS_APART rows away, whose pin overlaps the gate's pin by 0.3 um, as {distance x y orient}, or empty.
set ::align_rows 4
set diode_pin [$diode_master findMTerm A]
set ::diode_pin_x0 {}
set ::diode_pin_x1 {}
foreach mpin [$diode_pin getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getRoutingLevel] == 1} {
      if {$::diode_pin_x0 eq {} || [$box xMin] < $::diode_pin_x0} { set ::diode_pin_x0 [$box xMin] }
      if {$::diode_pin_x1 eq {} || [$box xMax] > $::diode_pin_x1} { set ::diode_pin_x1 [$box xMax] }
    }
  }
}
if {$::diode_pin_x0 eq {}} {
  error "boundary antennas: sg13g2_antennanp has no Metal1 pin"
}
set ::pin_overlap [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
proc aligned_spot {gate pin width rows_apart} {
  set gate_box [$gate getBBox]
  set pin_box [$pin getBBox]
  set pin_x0 [$pin_box xMin]
  set pin_x1 [$pin_box xMax]
  set best {}
  foreach row $::rows {
    lassign $row y xmin xmax orient height site
    if {$y >= [$gate_box yMax]} {
      set dy [expr {$y - [$gate_box yMax]}]
    } elseif {$y + $height <= [$gate_box yMin]} {
      set dy [expr {[$gate_box yMin] - $y - $height}]
    } else {
      continue
    }
    if {$dy >= $rows_apart * $height} {
      continue
    }
    set spans {}
    if {[info exists ::taken($y)]} {
      set spans $::taken($y)
    }
    # Diode origins whose pin overlaps the gate's pin by the overlap, on the row's sites
    set low [expr {$pin_x0 + $::pin_overlap - $::diode_pin_x1}]
    set high [expr {$pin_x1 - $::pin_overlap - $::diode_pin_x0}]
    set low [expr {$xmin + (($low - $xmin + $site - 1) / $site) * $site}]
    set centre [expr {($pin_x0 + $pin_x1 - $::diode_pin_x0 - $::diode_pin_x1) / 2}]
    for {set x $low} {$x <= $high} {incr x $site} {
      if {$x < $xmin || $x + $width > $xmax} {
        continue
      }
      set free 1
      foreach span $spans {
        lassign $span span_left span_right
        if {$x < $span_right && $x + $width > $span_left} {
          set free 0
          break
        }
      }
      set distance [expr {$dy + abs($x - $centre)}]
      if {$free && ($best eq {} || $distance < [lindex $best 0])} {
        set best [list $distance $x $y $orient]
      }
    }
  }
  return $best
}

# Diodes to place, each near a box: a gate's outline or an SRAM's or partition's pin
set ::targets {}
proc add_target {net box kind {gate NULL} {pin NULL}} {
  lappend ::targets [list $net $box $kind $gate $pin]
}

# The nets of the clock sources, which the tree may not have marked as clock nets
set ::clock_source_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set pin [$block findBTerm $name]
    if {$pin eq "NULL"} {
      set pin [$block findITerm $name]
    }
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend ::clock_source_nets [[$pin getNet] getName]
    }
  }
}

# A net that wants a diode: a signal net that no tie cell drives and that no clock source joins
proc diode_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $::clock_source_nets} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# A standard cell with a gate: not a block and not a diode
proc gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"}]
}

proc gate_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set partition [expr {[$master getName] eq "acq_channel"}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {![diode_net $net]} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        error "boundary antennas: [$inst getName]/[[$pin getMTerm] getName] has no pin shape"
      }
      if {[[$pin getMTerm] getSigType] ne "CLOCK"} {
        add_target $net [list $x $x $y $y] [expr {$partition ? "partition" : "sram"}]
      }
    } elseif {$partition && [$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [gate $load_inst]} {
          add_target $net [gate_box $load_inst] partition $load_inst $load
        }
      }
    }
  }
}

if {$::env(DESIGN_NAME) eq "acq_channel"} {
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || ![diode_net $net]} {
      continue
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [gate $load_inst]} {
        add_target $net [gate_box $load_inst] port $load_inst $load
      }
    }
  }
}
# Each diode on the nearest free spot, held there with its gate while the legaliser moves the other cells
foreach target $::targets {
  lassign $target net box kind gate pin
  if {$gate ne "NULL" && [$gate getPlacementStatus] eq "PLACED"} {
    take [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]
  }
}
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set held {}
set far 0
set aligned 0
# Gates first with a diode in the next row, then within the reach in rows, then every other target
set spots [dict create]
foreach rows_apart [list 1 $::align_rows] {
  set index 0
  foreach target $::targets {
    lassign $target net box kind gate pin
    if {$pin ne "NULL" && ![dict exists $spots $index]} {
      set spot [aligned_spot $gate $pin $diode_width $rows_apart]
      if {$spot ne {}} {
        dict set spots $index $spot
        lassign $spot distance x y orient
        lappend ::taken($y) [list $x [expr {$x + $diode_width}]]
        incr aligned
      }
    }
    incr index
  }
}
set index 0
foreach target $::targets {
  lassign $target net box kind gate pin
  if {[dict exists $spots $index]} {
    set spot [dict get $spots $index]
  } else {
    set spot [nearest_spot {*}$box $diode_width $reach]
  }
  incr index
  if {$spot eq {}} {
    add_diode $block $diode_master $net [lindex $box 0] [lindex $box 2] $kind
    incr far
    continue
  }
  lassign $spot distance x y orient
  set diode [add_diode $block $diode_master $net $x $y $kind $orient]
  $diode setPlacementStatus FIRM
  lappend ::taken($y) [list $x [expr {$x + $diode_width}]]
  lappend held $diode
  if {$gate ne "NULL" && [$gate getPlacementStatus] eq "PLACED"} {
    $gate setPlacementStatus FIRM
    lappend held $gate
  }
}
puts "Boundary antennas: $::diode_counts(partition) at partition pins and gates that partitions drive,\
  $::diode_counts(port) at gates of input ports, $::diode_counts(sram) at SRAM inputs;\
  [expr {[llength $::targets] - $far}] held within 30 um, $aligned of them over their gate's pin in a nearby row,\
  $far left to the legaliser"

set hook [expr {![info exists ::env(REPAIR_STEP)]}]
if {$hook} {
  global_route -start_incremental
}
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {$hook} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
