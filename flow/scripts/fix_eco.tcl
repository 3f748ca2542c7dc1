# Metal-only fix on the top's kit-ECO database: the patched cones of eco/fix/prepare.sh go onto spare cells,
# and only the nets whose pins changed are routed again. No instance is added, removed, moved or resized.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FIX_ECO_INPUT)

set block [ord::get_db_block]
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

proc read_table {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set rows {}
  foreach line [lrange $lines 1 end] {
    lappend rows [split $line \t]
  }
  return $rows
}
set cone $::env(FIX_CONE_DIR)
set registers [read_table $cone/registers.tsv]
set inputs [read_table $cone/inputs.tsv]
set ports [read_table $cone/ports.tsv]
set cells [read_table $cone/cells.tsv]

# Database names escape the brackets of bus bits
proc find_object {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc fail {message} {
  puts "FIX-ECO FAIL $message"
  exit 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connections before the edits
set net_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  dict set net_pins [$net getName] [lsort $pins]
}
set placements [dict create]
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Free spares: every data input still on its group's ties
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(flop_[01]|nand2|nor2|aoi21|oai21|mux2|xor2|inv|buf)$} [$inst getName] -> group role]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_[0-9]+_(low_[0-9]+|high)$} [$net getName]]} {
      set tied 0
    }
  }
  if {$tied} {
    dict set free [$inst getName] [list $group $role]
  }
}
puts "FIX-ECO free spares [dict size $free]"

# Sources of the cut nets and where they sit
proc source_net {kind source} {
  set block [ord::get_db_block]
  switch $kind {
    register {
      regexp {^(.*)/([^/]+)$} $source -> name pin
      set inst [find_object Inst $name]
      if {$inst eq "NULL"} {
        fail "register $name is not in the database"
      }
      return [list [[$inst findITerm $pin] getNet] [centre $inst]]
    }
    port {
      set bterm [find_object BTerm $source]
      set net [$bterm getNet]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      # Past the input buffer, so that the port's load does not change
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [[lindex $loads 0] isInputSignal]
          && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return [list $net [list [$box xMin] [$box yMin]]]
    }
    net {
      set net [find_object Net $source]
      if {$net eq "NULL"} {
        fail "net $source is not in the database"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          return [list $net [centre [$iterm getInst]]]
        }
      }
      fail "net $source has no driver"
    }
  }
}

set locations {}
foreach row $inputs {
  lassign $row id kind source
  if {$kind ne "new"} {
    lassign [source_net $kind $source] net location
    dict set input_nets $id $net
    dict set known $id $location
    dict set fixed $id $location
    lappend locations $location
  }
}
set sum_x 0
set sum_y 0
foreach location $locations {
  incr sum_x [lindex $location 0]
  incr sum_y [lindex $location 1]
}
set anchor [list [expr {$sum_x / [llength $locations]}] [expr {$sum_y / [llength $locations]}]]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nearest free spare that can take a cell; a substitute costs as much as 30 um of wire
set units [$block getDbUnitsPerMicron]
proc nearest {roles location {take 1}} {
  upvar #0 free free block block units units
  set best ""
  foreach {name entry} $free {
    lassign $entry group role
    set penalty [lsearch -exact $roles $role]
    if {$penalty < 0} {
      continue
    }
    set cost [expr {[distance [centre [$block findInst $name]] $location] + ($penalty ? 30 * $units : 0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no free spare among $roles"
  }
  if {$take} {
    dict unset free $best
  }
  return $best
}

proc mean_of {points fallback} {
  if {![llength $points]} {
    return $fallback
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Registers onto spare flops: each at the mean of the signals its cone reads, and a port's register beside its
# port, where the port's output buffer goes too
set port_of [dict create]
foreach row $ports {
  lassign $row port source
  dict set port_of [regsub {/Q$} $source ""] $port
}
set flops [dict create]
foreach row $registers {
  lassign $row output name type clock reset peers sources
  set points {}
  foreach id $sources {
    if {[dict exists $known $id]} {
      lappend points [dict get $known $id]
    }
  }
  set location [mean_of $points $anchor]
  if {[dict exists $port_of $name]} {
    set box [[lindex [[find_object BTerm [dict get $port_of $name]] getBPins] 0] getBBox]
    set location [list [$box xMin] [$box yMin]]
  }
  set spare [nearest {flop_0 flop_1} $location]
  dict set flops $name [list $spare $output $reset $peers]
  dict set known $output [centre [$block findInst $spare]]
  puts "FIX-ECO register $name on $spare"
}
foreach row $inputs {
  lassign $row id kind source
  if {$kind eq "new"} {
    dict set known $id [centre [$block findInst [lindex [dict get $flops [regsub {/Q$} $source ""]] 0]]]
  }
}

# What each mapped gate may sit on: {spare role, its pins for the gate's pins, tied pins}
set fits {
  sg13g2_inv_2   {{inv {A A} {}} {xor2 {A A} {B 1}} {nand2 {A {A B}} {}} {nor2 {A {A B}} {}}}
  sg13g2_buf_2   {{buf {A A} {}} {xor2 {A A} {B 0}}}
  sg13g2_nand2_1 {{nand2 {A A B B} {}} {aoi21 {A A1 B A2} {B1 0}} {oai21 {A A1 B B1} {A2 0}}}
  sg13g2_nor2_1  {{nor2 {A A B B} {}} {aoi21 {A A1 B B1} {A2 1}} {oai21 {A A1 B A2} {B1 1}}}
  sg13g2_a21oi_1 {{aoi21 {A1 A1 A2 A2 B1 B1} {}}}
  sg13g2_o21ai_1 {{oai21 {A1 A1 A2 A2 B1 B1} {}}}
  sg13g2_mux2_1  {{mux2 {A0 A0 A1 A1 S S} {}}}
}
set outputs {Y X}

# Gates onto spares, each beside the pins it joins that are already placed
set gates {}
set aliases [dict create]
foreach row $cells {
  lassign $row name type pins
  if {$name eq "assign"} {
    lassign [split $pins =] left right
    dict set aliases $left $right
    continue
  }
  if {![dict exists $fits $type]} {
    fail "mapped cell $name is a $type, which no spare can take"
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach pin $pins {
    lassign [split $pin =] cell_pin net
    if {[dict exists $known $net]} {
      incr sum_x [lindex [dict get $known $net] 0]
      incr sum_y [lindex [dict get $known $net] 1]
      incr count
    }
  }
  set location [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $anchor}]
  set roles {}
  foreach fit [dict get $fits $type] {
    lappend roles [lindex $fit 0]
  }
  set spare [nearest $roles $location]
  regexp {^spare_[0-9]+_(.*)$} $spare -> role
  set fit [lindex [dict get $fits $type] [lsearch -exact $roles $role]]
  lappend gates [list $name $type $pins $spare $fit]
  foreach pin $pins {
    lassign [split $pin =] cell_pin net
    if {$cell_pin in $outputs} {
      dict set known $net [centre [$block findInst $spare]]
    }
  }
  puts "FIX-ECO gate $name $type on $spare"
}

# A first placement reads only the pins placed before each cell, so a register's loads can sit far apart. Passes
# then move each gate and register, but a port's, to the spare nearest the mean of every other pin on its nets,
# and a pass stands only if it shortens the cone's wire, estimated as the distances from each net's driver to
# its loads.
proc resolve {id} {
  upvar #0 aliases aliases
  while {[dict exists $aliases $id]} {
    set id [dict get $aliases $id]
  }
  return $id
}
set q_of [dict create]
foreach row $inputs {
  lassign $row id kind source
  if {$kind eq "new"} {
    dict set q_of [regsub {/Q$} $source ""] [resolve $id]
  }
}
# Each cell: {spare, roles it may take, its nets as {id drives}, held at its port}
set movable [dict create]
foreach {name entry} $flops {
  set nets [list [list [resolve [lindex $entry 1]] 0]]
  if {[dict exists $q_of $name]} {
    lappend nets [list [dict get $q_of $name] 1]
  }
  dict set movable [list register $name] [list [lindex $entry 0] {flop_0 flop_1} $nets [dict exists $port_of $name]]
}
set index 0
foreach gate $gates {
  lassign $gate name type pins spare
  set nets {}
  foreach pin $pins {
    lassign [split $pin =] cell_pin id
    lappend nets [list [resolve $id] [expr {$cell_pin in $outputs}]]
  }
  dict set movable [list gate $index] [list $spare [lmap fit [dict get $fits $type] {lindex $fit 0}] $nets 0]
  incr index
}

proc cone_length {} {
  upvar #0 movable movable fixed fixed block block units units
  set drivers [dict create]
  set loads [dict create]
  dict for {key entry} $movable {
    lassign $entry spare roles nets
    set point [centre [$block findInst $spare]]
    foreach net $nets {
      lassign $net id drives
      if {$drives} {
        dict set drivers $id $point
      } else {
        dict lappend loads $id $point
      }
    }
  }
  set length 0
  dict for {id points} $loads {
    if {[dict exists $drivers $id]} {
      set driver [dict get $drivers $id]
    } elseif {[dict exists $fixed $id]} {
      set driver [dict get $fixed $id]
    } else {
      continue
    }
    foreach point $points {
      incr length [distance $driver $point]
    }
  }
  return [expr {$length / double($units)}]
}

set length [cone_length]
puts [format "FIX-ECO cone wire %.0f um as first placed" $length]
for {set pass 1} {$pass <= 8} {incr pass} {
  set before_movable $movable
  set before_free $free
  foreach key [dict keys $movable] {
    lassign [dict get $movable $key] spare roles nets held
    if {$held} {
      continue
    }
    set points {}
    foreach net $nets {
      set id [lindex $net 0]
      if {[dict exists $fixed $id]} {
        lappend points [dict get $fixed $id]
      }
      dict for {other entry} $movable {
        if {$other ne $key && [lsearch -exact -index 0 [lindex $entry 2] $id] >= 0} {
          lappend points [centre [$block findInst [lindex $entry 0]]]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    regexp {^spare_([0-9]+)_(.*)$} $spare -> group role
    dict set free $spare [list $group $role]
    dict set movable $key [list [nearest $roles [mean_of $points {}]] $roles $nets $held]
  }
  set shorter [cone_length]
  if {$shorter >= $length} {
    set movable $before_movable
    set free $before_free
    break
  }
  puts [format "FIX-ECO cone wire %.0f um after pass %d" $shorter $pass]
  set length $shorter
}
dict for {key entry} $movable {
  lassign $key kind id
  set spare [lindex $entry 0]
  if {$kind eq "register"} {
    if {[lindex [dict get $flops $id] 0] ne $spare} {
      puts "FIX-ECO register $id moved to $spare"
      dict set flops $id [lreplace [dict get $flops $id] 0 0 $spare]
    }
  } elseif {[lindex $gates $id 3] ne $spare} {
    lassign [lindex $gates $id] name type pins
    regexp {^spare_[0-9]+_(.*)$} $spare -> role
    set fit [lindex [dict get $fits $type] [lsearch -exact -index 0 [dict get $fits $type] $role]]
    lset gates $id [list $name $type $pins $spare $fit]
    puts "FIX-ECO gate $name moved to $spare"
  }
}
foreach row $inputs {
  lassign $row id kind source
  if {$kind eq "new"} {
    set q [[$block findInst [lindex [dict get $flops [regsub {/Q$} $source ""]] 0]] findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "fix_$id"]
    }
    dict set input_nets $id [$q getNet]
  }
}

# Nets of the cones: cut inputs as found, the rest new
proc cone_net {id} {
  upvar #0 input_nets input_nets cone_nets cone_nets aliases aliases block block
  while {[dict exists $aliases $id]} {
    set id [dict get $aliases $id]
  }
  if {[dict exists $input_nets $id]} {
    return [dict get $input_nets $id]
  }
  if {![dict exists $cone_nets $id]} {
    dict set cone_nets $id [odb::dbNet_create $block "fix_$id"]
  }
  return [dict get $cone_nets $id]
}
set cone_nets [dict create]

proc unlock {inst} {
  set group [group_of $inst]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match ${group}_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  $inst setDoNotTouch 0
}

proc group_of {inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  return $group
}

# Loads that the fix adds to nets of the kit-ECO database, by net
set added_loads [dict create]
proc attach {iterm net} {
  upvar #0 added_loads added_loads net_pins net_pins
  $iterm disconnect
  $iterm connect $net
  if {[dict exists $net_pins [$net getName]]} {
    dict lappend added_loads [$net getName] $iterm
  }
}

set used {}
foreach gate $gates {
  lassign $gate name type pins spare fit
  set inst [$block findInst $spare]
  unlock $inst
  lassign $fit role pin_map ties
  foreach pin $pins {
    lassign [split $pin =] cell_pin id
    set net [cone_net $id]
    set spare_pins [dict get [dict create {*}$pin_map Y Y X X] $cell_pin]
    if {$cell_pin in $outputs} {
      set spare_pins [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
    }
    foreach spare_pin $spare_pins {
      attach [$inst findITerm $spare_pin] $net
    }
  }
  # Spare inputs are tied low already, so only a high tie moves
  foreach {spare_pin value} $ties {
    if {$value} {
      set iterm [$inst findITerm $spare_pin]
      $iterm disconnect
      $iterm connect [[ord::get_db_block] findNet [group_of $inst]_high]
    }
  }
  lappend used $inst
}

set max_fanout 8
foreach {name entry} $flops {
  lassign $entry spare output reset peers
  set inst [$block findInst $spare]
  unlock $inst
  attach [$inst findITerm D] [cone_net $output]
  if {$reset ne "1'b1"} {
    set best ""
    foreach peer $peers {
      set peer_inst [find_object Inst $peer]
      if {$peer_inst eq "NULL"} {
        continue
      }
      set reset_net [[$peer_inst findITerm RESET_B] getNet]
      set loads 0
      foreach iterm [$reset_net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      set cost [distance [centre $peer_inst] [centre $inst]]
      if {$loads < $max_fanout && ($best eq "" || $cost < $best_cost)} {
        set best $reset_net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      fail "no register on the reset net of $name has room for another load"
    }
    attach [$inst findITerm RESET_B] $best
    puts [format "FIX-ECO reset of %s from %s, %.0f um away" $spare [$best getName] [expr {$best_cost / double($units)}]]
  }
  lappend used $inst
}

set buffers {}
# Each port that a new register drives keeps its net, whose tie cell is disconnected and left in place, and is
# driven through a spare buffer beside the port, since every switching port has a buffer of its own
foreach row $ports {
  lassign $row port source
  set spare [lindex [dict get $flops [regsub {/Q$} $source ""]] 0]
  set bterm [find_object BTerm $port]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [$block findInst [nearest {buf xor2} [list [$box xMin] [$box yMin]]]]
  unlock $buffer
  attach [$buffer findITerm A] [[[$block findInst $spare] findITerm Q] getNet]
  set output [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]
  attach [$buffer findITerm $output] $port_net
  lappend used $buffer
  lappend buffers $buffer "buffer of port $port"
  puts "FIX-ECO port $port from $spare through [$buffer getName]"
}

# Nets that the fix loads past the kit's fanout limit pass their new loads to a buffered copy of the net: first
# the output of one of its own buffers that has room for them, then a spare buffer on a copy with room for one
# load. Only where every copy is full do old loads move behind the spare buffer, and the fix report counts them.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
          && ![string match spare_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc copy_distance {copy location} {
  set driver ""
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  return [expr {$driver eq "" ? 1e12 : [distance [centre $driver] $location]}]
}

dict for {name iterms} $added_loads {
  set net [$block findNet $name]
  set loads [load_count $net]
  if {$loads <= $max_fanout} {
    continue
  }
  set points {}
  foreach iterm $iterms {
    lappend points [centre [$iterm getInst]]
  }
  set location [mean_of $points $anchor]

  set direct ""
  set buffered ""
  foreach copy [lrange [buffered_copies $net] 1 end] {
    set cost [copy_distance $copy $location]
    set room [expr {$max_fanout - [load_count $copy]}]
    if {$room >= [llength $iterms] && ($direct eq "" || $cost < $direct_cost)} {
      set direct $copy
      set direct_cost $cost
    }
    if {$room >= 1 && ($buffered eq "" || $cost < $buffered_cost)} {
      set buffered $copy
      set buffered_cost $cost
    }
  }
  if {$direct ne ""} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $direct
      dict lappend added_loads [$direct getName] $iterm
    }
    puts [format "FIX-ECO %s had %d loads, its %d new ones now on its buffered copy %s, %.0f um away" $name $loads \
      [llength $iterms] [$direct getName] [expr {$direct_cost / double($units)}]]
    continue
  }

  set buffer [$block findInst [nearest {buf xor2} $location]]
  unlock $buffer
  set source $net
  if {$loads - [llength $iterms] >= $max_fanout && $buffered ne ""} {
    set source $buffered
  } elseif {$loads - [llength $iterms] >= $max_fanout} {
    # Every copy is full: the old loads nearest the buffer follow the new ones behind it
    lassign [centre $buffer] buffer_x buffer_y
    set old_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $iterms $iterm] < 0} {
        lassign [centre [$iterm getInst]] x y
        lappend old_loads [list [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}] $iterm]
      }
    }
    set moved [expr {[llength $old_loads] + 1 - $max_fanout}]
    foreach entry [lrange [lsort -integer -index 0 $old_loads] 0 [expr {$moved - 1}]] {
      lappend iterms [lindex $entry 1]
    }
  }

  set branch [odb::dbNet_create $block "fix_[llength $used]_branch"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  attach [$buffer findITerm A] $source
  attach [$buffer findITerm [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]] $branch
  lappend used $buffer
  lappend buffers $buffer "buffer of [llength $iterms] loads of $name"
  puts "FIX-ECO $name had $loads loads, [llength $iterms] of them now behind [$buffer getName] on [$source getName]"
}

# Output limits of the spares' cells, from the slow Liberty
set output_limits [dict create]
foreach lib $::env(SLOW_LIB_FILES) {
  set file [open $lib]
  set cell ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      continue
    }
    if {$cell ne "" && ![dict exists $output_limits $cell]
        && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
      dict set output_limits $cell [expr {$limit * 1000.0}]
    }
  }
  close $file
}

# A spare's new net can run far where its loads follow other pins. The routed wire came to 1.25 times the sum of
# the distances from the driver to each load, at 0.194 fF/um with the kit update's 12%, and 5 fF a pin. Where
# that estimate passes 80% of the driver's limit, a spare buffer takes every load but the scan chain's: the free
# one nearest the driver or the one nearest the loads' mean, whichever leaves the larger share of either limit
# lower. Diodes that the router put on a spare flop's scan net stay there and are not counted: on the top of the
# clean run of commit c4e581c, two beside the scan chain's next flop, 800 um away, were counted as loads to move,
# and the fix stopped at an estimated 577 fF on the buffer against 600.
proc estimated_load {driver loads} {
  set length 0.0
  foreach load $loads {
    set length [expr {$length + [distance [centre $driver] [centre $load]] / double($::units)}]
  }
  return [expr {$length * 1.25 * 0.194 + 5.0 * [llength $loads]}]
}

foreach inst [lsort -unique $used] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_antennanp"} {
    continue
  }
  if {![dict exists $output_limits $master]} {
    fail "no max_capacitance for $master in the slow Liberty"
  }
  set output [expr {[$inst findITerm Q] ne "NULL" ? "Q" : ([$inst findITerm Y] ne "NULL" ? "Y" : "X")}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set moving {}
  set staying {}
  foreach iterm [$net getITerms] {
    # A diode stays on the net's wire where the router put it, and adds none
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend staying $iterm
      } else {
        lappend moving $iterm
      }
    }
  }
  set limit [dict get $output_limits $master]
  set load [estimated_load $inst [lmap iterm [concat $moving $staying] {$iterm getInst}]]
  if {$load <= 0.8 * $limit} {
    continue
  }
  set best ""
  foreach location [list [centre $inst] [mean_of [lmap iterm $moving {centre [$iterm getInst]}] [centre $inst]]] {
    set buffer [$block findInst [nearest {buf} $location 0]]
    set buffer_limit [dict get $output_limits [[$buffer getMaster] getName]]
    set before [estimated_load $inst [concat [list $buffer] [lmap iterm $staying {$iterm getInst}]]]
    set after [estimated_load $buffer [lmap iterm $moving {$iterm getInst}]]
    set share [expr {max($before / $limit, $after / $buffer_limit)}]
    if {$best eq "" || $share < $best_share} {
      lassign [list $buffer $before $after $buffer_limit $share] best best_before best_after best_limit best_share
    }
  }
  set buffer $best
  dict unset free [$buffer getName]
  unlock $buffer
  set branch [odb::dbNet_create $block "fix_[llength $used]_drive"]
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $branch
  }
  attach [$buffer findITerm A] $net
  attach [$buffer findITerm X] $branch
  lappend used $buffer
  lappend buffers $buffer "buffer of [$inst getName]"
  puts [format "FIX-ECO %s drove an estimated %.0f fF against %.0f, now %.0f, its %d loads behind %s (%.0f fF against %.0f)" \
    [$inst getName] $load $limit $best_before [llength $moving] [$buffer getName] $best_after $best_limit]
  if {$best_share > 0.8} {
    fail "[$inst getName] and [$buffer getName] would drive an estimated [format %.0f $best_before] and [format %.0f $best_after] fF"
  }
}

foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[regexp {^spare_[0-9]+_(low_[0-9]+|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Setup of the changed paths at the slow corner, on placement estimates, for the log; sign-off times them
set ::clock_tree_built 1
read_sdc $::env(FIX_ECO_SDC)
estimate_parasitics -placement
foreach inst $used {
  if {[string match *flop* [$inst getName]]} {
    report_checks -path_delay max -through [get_pins [$inst getName]/D] -format end
    report_checks -path_delay max -from [get_pins [$inst getName]/CLK] -format end
  }
}

# Nothing below the first metal may change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placements $name]
      || [dict get $placements $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "instance $name was added, moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $placements]} {
  fail "instances were removed"
}

# Wires of every net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  set name [$net getName]
  if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq [lsort $pins]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}

# Routing of those nets. Antenna repair adds no cell: jumpers first, then the spare groups' diodes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
global_route -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/7_fix_eco_drc.rpt -droute_end_iter 64 -verbose 1
# Pins in antenna violation, from the checker's report; a report that does not name every net that the checker
# counts stops the stage.
proc violating_pins {} {
  set path $::env(REPORTS_DIR)/7_fix_eco_antenna.rpt
  set count [check_antennas -report_file $path]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  set seen [dict create]
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match {*(VIOLATED)*} $line]} {
      if {$net eq "" || $pin eq ""} {
        fail "antenna report line outside a net's pin: $line"
      }
      if {![dict exists $seen [list $net $pin]]} {
        dict set seen [list $net $pin] 1
        lappend pins [list $net $pin]
      }
    }
  }
  set nets [lsort -unique [lmap entry $pins {lindex $entry 0}]]
  if {[llength $nets] != $count} {
    fail "the antenna report $path names [llength $nets] violating nets, check_antennas counted $count"
  }
  return $pins
}

proc reported_iterm {net_name pin_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [find_object Net [string map {\\ ""} $net_name]]
  }
  if {$net eq "NULL"} {
    fail "net $net_name of the antenna report is not in the database"
  }
  foreach iterm [$net getITerms] {
    if {[string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] eq [string map {\\ ""} $pin_name]} {
      return $iterm
    }
  }
  fail "pin $pin_name of the antenna report is not on net $net_name"
}

proc free_diode {location} {
  upvar #0 block block
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_*_diode [$inst getName]] || [[$inst findITerm A] getNet] ne "NULL"} {
      continue
    }
    set cost [distance [centre $inst] $location]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no free spare diode"
  }
  return $best
}
# Jumpers go into the global routes of the nets in violation, whose wires are then taken away, so that the router
# follows them
proc reroute {net} {
  upvar #0 rerouted rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[lsearch -exact $rerouted [$net getName]] < 0} {
    lappend rerouted [$net getName]
  }
}
set round 0
set pins [violating_pins]
while {[llength $pins] && $round < 3} {
  repair_antennas -jumper_only
  foreach entry $pins {
    reroute [[reported_iterm {*}$entry] getNet]
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/7_fix_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
  set pins [violating_pins]
}
puts "FIX-ECO [llength [lsort -unique [lmap entry $pins {lindex $entry 0}]]] nets in antenna violation after $round rounds of jumpers"

# Pins that the jumpers leave in violation, on any net, each get a spare group's diode beside them: the pin's own
# group's diode where it is a spare's and that diode is free, else the free diode nearest to it. No cell is
# added, so the diode counts as a used spare, and its net counts as rerouted.
set diodes {}
set round 0
while {[llength $pins] && $round < 4} {
  foreach entry $pins {
    set iterm [reported_iterm {*}$entry]
    set net [$iterm getNet]
    set load [$iterm getInst]
    set own ""
    if {[regexp {^(spare_[0-9]+)_} [$load getName] -> group]} {
      set own [$block findInst ${group}_diode]
    }
    set diode [expr {$own ne "" && [[$own findITerm A] getNet] eq "NULL" ? $own : [free_diode [centre $load]]}]
    unlock $diode
    [$diode findITerm A] connect $net
    lappend used $diode
    lappend diodes $diode
    puts [format "FIX-ECO diode %s on %s beside %s, %.0f um away" [$diode getName] [$net getName] \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {[distance [centre $diode] [centre $load]] / double($units)}]]
    reroute $net
  }
  global_route -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/7_fix_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
  set pins [violating_pins]
}
foreach diode $diodes {
  $diode setDoNotTouch 1
}
set antennas [check_antennas]
if {$antennas} {
  fail "$antennas antenna violations left after the jumpers and [llength $diodes] spare diodes"
}
set file [open $::env(REPORTS_DIR)/7_fix_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers} {
  fail "$markers routing violations left, see $::env(REPORTS_DIR)/7_fix_eco_drc.rpt"
}
foreach inst [$block getInsts] {
  if {[dict get $placements [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    fail "routing changed instance [$inst getName]"
  }
}

# Counts
set by_type [dict create]
foreach inst $used {
  dict incr by_type [[$inst getMaster] getName]
}
set file [open $::env(RESULTS_DIR)/fix_counts.txt w]
puts $file "FIX-COUNTS spares_used=[llength $used] nets_rerouted=[llength $rerouted] antenna_violations=$antennas"
dict for {type count} $by_type {
  puts $file "  $type $count"
}
foreach gate $gates {
  lassign $gate name type pins spare fit
  puts $file "  gate $type on $spare as [lindex $fit 0]"
}
foreach {buffer use} $buffers {
  puts $file "  gate [[$buffer getMaster] getName] on [$buffer getName] as $use"
}
foreach diode $diodes {
  puts $file "  gate sg13g2_antennanp on [$diode getName] as diode on [[[$diode findITerm A] getNet] getName]"
}
foreach {name entry} $flops {
  puts $file "  register $name on [lindex $entry 0]"
}
close $file

# Names as the kit-ECO database has them
foreach {kind plain name} $escaped {
  set object [$block find$kind $plain]
  if {$object ne "NULL"} {
    $object rename $name
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "FIX-ECO done spares_used=[llength $used] nets_rerouted=[llength $rerouted] antenna_violations=$antennas"
