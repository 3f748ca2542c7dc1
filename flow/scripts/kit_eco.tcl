# Kit update on a routed database: banned cells out, one corner and one mode a round

# The smallest drive of a cell's family above its own that is neither banned nor excluded, or "" if none
proc stronger_cell {cell excluded} {
  if {![regexp {^(.*)_([0-9]+)$} $cell -> family drive]} {
    return ""
  }
  set best ""
  foreach candidate [get_lib_cells -quiet */${family}_*] {
    set name [get_property $candidate name]
    if {$name in $excluded || ![regexp "^${family}_(\[0-9\]+)\$" $name -> size] || $size <= $drive} {
      continue
    }
    if {$best eq "" || $size < $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

# Views of one corner
set corner $::env(KIT_ECO_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(KIT_ECO_INPUT)

# Names as the SPEF has them
# plain_names turns the escaped slashes of the tree's names plain. The database is written with the old
# names again, so that every cell the ECO leaves alone keeps its name.
set block [ord::get_db_block]
# A partition's new wires stay inside the box of the shapes that it has on entry. The top was laid out with
# the frozen partition's abstract, whose obstruction on each layer covers that box (write_abstract_lef
# -bloat_occupied_layers). On the partition of the clean run of commit c4e581c, the kit ECO routed one net,
# u_energy/_2793_, on the Metal2 track at the core's east edge, 0.145 um past that box; the abstract after the
# ECO differed from the frozen one on every layer, and sign-off of the top after the kit ECO failed on it.
set keep_inside {}
if {$::env(DESIGN_NAME) eq "acq_channel"} {
  set box [$block getBBox]
  set die [$block getDieArea]
  set keep_inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
set escaped {}
foreach kind {Inst Net} {
  foreach object [$block get${kind}s] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
      lappend escaped $kind [string map {\\/ /} $name] $name
    }
  }
}
source $::env(ACQ_FLOW)/../tests/scaled_rc/plain_names.tcl

source $::env(KIT_UPDATE)/layer_rc.tcl
source $::env(FASTROUTE_TCL)

# Banned cells
source $::env(KIT_UPDATE)/dont_use.tcl
set banned {}
set file [open $::env(KIT_UPDATE)/banned_cells.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*([^#\s]+)} $line -> name]} {
    lappend banned $name
  }
}
close $file
if {![llength $banned]} {
  error "KIT-ECO no banned cell in $::env(KIT_UPDATE)/banned_cells.txt"
}
set excluded [concat $banned $::env(DONT_USE_CELLS)]
set_dont_use $::env(DONT_USE_CELLS)
set port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
if {$port_buffer in $excluded} {
  set port_buffer [stronger_cell $port_buffer $excluded]
}

# Connections before the edits
# A net is routed again when any of its pins belongs to a cell that is new, moved, turned or of another master.
set masters [dict create]
set net_pins [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  dict set net_pins [$net getName] [lsort $pins]
}

remove_fillers

# Each banned buffer or inverter takes the next legal drive of its family
# The swap is made in the database before the parasitics are read. replace_cell after them would leave
# the estimator's nets out of date, and every later repair then stops with EST-0104.
# A delay gate next to a port becomes the smallest legal buffer, because every switching port needs a
# buffer of its own. Other delay gates are removed below.
set delay_gates {}
set swapped 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  if {$cell ni $banned} {
    continue
  }
  set db_inst [sta::sta_to_db_inst $inst]
  set stronger [stronger_cell $cell $excluded]
  if {$stronger eq "" && [get_property [get_lib_cells -of_objects $inst] is_buffer]} {
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
        set stronger $port_buffer
      }
    }
    if {$stronger eq ""} {
      lappend delay_gates $inst
      continue
    }
  }
  if {$stronger eq ""} {
    error "KIT-ECO [get_full_name $inst] ($cell) has no legal drive of its family and is no buffer"
  }
  $db_inst swapMaster [[ord::get_db] findMaster $stronger]
  incr swapped
}
puts "KIT-ECO swapped $swapped"

# Parasitics
# Nets that the repairs change are estimated from placement, every other net keeps the extracted SPEF. The
# estimate comes first, because a net without one stays partly unannotated once its loads change. The
# swapped cells keep their pin names, so the SPEF still fits them.
# The global router's incremental mode is not used: on a routed database it builds its routes from the
# wires and misses pins (EST-0026), after which remove_buffers stops with GRT-0703 and repair_design with
# RSZ-0074. A plain global route after the edits routes only the nets that have no wires.
estimate_parasitics -placement
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(KIT_ECO_SPEF)] 1]
read_spef $::env(KIT_ECO_SPEF)
sta::set_path_divider /

# Constraints after the parasitics, as sign-off reads them
# The port budgets count from the register nearest the mean clock arrival, which at_mean_arrival picks while
# the SDC is read. Read before the SPEF, it picked another register at the top, and the AXI input hold read
# about 0.13 ns better than in sign-off.
set ::clock_tree_built 1
read_sdc $::env(KIT_ECO_SDC)

puts "KIT-ECO start $corner [file tail $::env(KIT_ECO_SDC)]"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Delay gates out, then hold again with legal cells
# remove_buffers with an empty list strips every buffer, the clock tree too, so it only runs on a list.
if {[llength $delay_gates]} {
  remove_buffers {*}$delay_gates
}
puts "KIT-ECO delay gates removed [llength $delay_gates]"

repair_design -slew_margin $::env(KIT_ECO_LOAD_MARGIN) -cap_margin $::env(KIT_ECO_LOAD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(KIT_ECO_HOLD_MARGIN) -verbose

# Hold on the extraction again
# repair_timing estimates from placement every net that it tries and takes back. In the top's ECO (a copy of
# the clean run's build at commit 33b04ba, round 5, fast corner), the estimate gave the scan data net
# u_results/request_delay[9] 0.237 pF against its extracted 0.103 pF, and its load
# u_results/u_peaks/peak_value[15]/SCD then read +0.215 ns after the repair and -0.097 ns in sign-off. The
# SPEF is read again after the repair, so that every net that it has gets its extracted wires back (a net that
# a new cell split keeps its wires whole); each endpoint still short of the margin then gets a buffer at its
# pin, one a pass, and the SPEF is read again before the next pass. An endpoint with less setup slack than
# KIT_ECO_HOLD_SETUP_GUARD ns, or a port, is left and printed.
proc read_extracted {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(KIT_ECO_SPEF)] 1]
  read_spef $::env(KIT_ECO_SPEF)
  sta::set_path_divider /
}
# A buffer goes beside its pin, in um. At a macro's pin that is just outside the macro's nearest edge: placed at
# the macro's origin, in the partition's trial at commit af0e004, the buffer made insert_buffer legalise the
# whole level, which moved 875 cells.
proc hold_buffer_location {block iterm} {
  set units [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set gap [expr {2 * $units}]
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
# A diode that the flow put at a macro's input pin (an SRAM's, or at the top a partition's) protects the gate
# inside the macro, which the flow's own antenna check does not see. A hold buffer at that pin leaves the pin on
# a net of its own, driven by the buffer, and the diode on the net before it. The net's diode nearest the pin
# therefore goes over to the pin's new net, where it stands, and both nets are routed again with the ECO's
# other nets.
proc macro_pin_diode {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
    return ""
  }
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    lassign [[$iterm getInst] getLocation] px py
  }
  set best ""
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set hold_buffer $port_buffer
set hold_added 0
set diodes_moved 0
for {set pass 1} {$pass <= $::env(KIT_ECO_HOLD_PASSES)} {incr pass} {
  read_extracted
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::env(KIT_ECO_HOLD_MARGIN)] {
    lappend short [get_full_name [$end pin]] [sta::format_time [$end slack] 4]
  }
  puts "KIT-ECO hold pass $pass: [expr {[llength $short] / 2}] endpoints under the margin on the extraction"
  if {![llength $short]} {
    break
  }
  foreach {name slack} $short {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "KIT-ECO hold left at port $name ($slack ns)"
      continue
    }
    set setup [get_property $pin slack_max]
    if {[sta::format_time $setup 4] < $::env(KIT_ECO_HOLD_SETUP_GUARD)} {
      puts "KIT-ECO hold left at $name ($slack ns): setup slack [sta::format_time $setup 4] ns"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [hold_buffer_location $block $iterm] x y
    set diode [macro_pin_diode $iterm]
    incr hold_added
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name kit_hold_${corner}_$hold_added -net_name kit_hold_${corner}_net_$hold_added
    puts "KIT-ECO hold buffer kit_hold_${corner}_$hold_added ($hold_buffer) at $name ($slack ns)"
    if {$diode ne ""} {
      set net [$iterm getNet]
      $diode disconnect
      $diode connect $net
      incr diodes_moved
      puts "KIT-ECO diode [[$diode getInst] getName] to [$net getName] with $name"
    }
  }
}
read_extracted
puts "KIT-ECO hold buffers at pins $hold_added, macro pins' diodes moved with them $diodes_moved"

# Slew and load misses that repair_design leaves, by a stronger driver
# repair_design judges a net by its own route estimate, which gives a long Metal5 net about a third of its
# extracted capacitance, so it passes extracted nets that are over their limit.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set upsized 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set cell [get_property [get_lib_cells -of_objects $inst] name]
    set stronger [stronger_cell $cell $excluded]
    if {$stronger ne ""} {
      replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
      puts "KIT-ECO [get_full_name $inst] $cell -> $stronger for $pin"
      incr upsized
    }
  }
}
puts "KIT-ECO drivers upsized $upsized"

set left 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property [get_lib_cells -of_objects $inst] name] in $banned} {
    puts "KIT-ECO banned cell left: [get_full_name $inst]"
    incr left
  }
}
if {$left} {
  error "KIT-ECO $left banned cells left"
}

# Legalisation with every unchanged cell locked
set locked {}
set movable 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr movable
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "KIT-ECO cells to legalise $movable"
# The boundary diodes over their gates' pins again, held through the legalisation
source $::env(ACQ_FLOW)/scripts/diode_align.tcl
# The level's own legaliser settings, at the top a reach wide enough to leave a partition (DPL-0036)
if {[info exists ::env(PRE_DETAIL_PLACE_TCL)]} {
  source $::env(PRE_DETAIL_PLACE_TCL)
}
detailed_placement
foreach inst [concat $locked $::diode_align_held] {
  $inst setPlacementStatus PLACED
}
align_row_orients $block
check_placement -verbose

# Wires of every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  set name [$net getName]
  if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [lsort $pins]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "KIT-ECO nets to route again $rerouted"

puts "KIT-ECO edited $corner [file tail $::env(KIT_ECO_SDC)]"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Routing of those nets, skipped in a round that changed nothing
# The global router keeps no tracks in reserve here. With the flow's reserve the top's hold buffers ended
# congested, and the detailed router then refused the guides of the antenna repair (DRT-0352).
# Thin blockages along the inside of each edge of that box that the die does not close, so that the box does not
# grow: a wire that would cross the edge touches them.
set edge_blockages {}
if {$rerouted && [llength $keep_inside]} {
  lassign $keep_inside x0 y0 x1 y1 die_x0 die_y0 die_x1 die_y1
  set width [expr {round(0.01 * [$block getDbUnitsPerMicron])}]
  set strips {}
  if {$x0 > $die_x0} {
    lappend strips [list $x0 $y0 [expr {$x0 + $width}] $y1]
  }
  if {$x1 < $die_x1} {
    lappend strips [list [expr {$x1 - $width}] $y0 $x1 $y1]
  }
  if {$y0 > $die_y0} {
    lappend strips [list $x0 $y0 $x1 [expr {$y0 + $width}]]
  }
  if {$y1 < $die_y1} {
    lappend strips [list $x0 [expr {$y1 - $width}] $x1 $y1]
  }
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} {
      continue
    }
    foreach strip $strips {
      lappend edge_blockages [odb::dbObstruction_create $block $layer {*}$strip]
    }
  }
  puts "KIT-ECO routing kept inside the entry's shapes by [llength $edge_blockages] blockages"
}
if {$rerouted} {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
  global_route -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/7_kit_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/7_kit_eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr round
  }
  set file [open $::env(REPORTS_DIR)/7_kit_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  if {$markers} {
    error "KIT-ECO $markers routing violations left, see $::env(REPORTS_DIR)/7_kit_eco_drc.rpt"
  }
}

foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Names as the frozen database has them
foreach {kind plain name} $escaped {
  set object [$block find$kind $plain]
  if {$object ne "NULL"} {
    $object rename $name
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "KIT-ECO done"
