# Scan chains stitched by location once the cells are placed: scan_in[k] to scan_out[k], four chains of
# equal length (within one flop), none ending on a synchroniser's first stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Net that a port reaches, past the buffer that the flow puts on an input port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Chains to stitch: each scan_in[k] that drives nothing yet and whose scan_out[k] is tied off. At the top,
# the other scan ports already run through the partitions' own chains.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tied 0
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied && [llength [loads_of [port_net "scan_in\[$chain\]"]]] == 0} {
    lappend chains $chain
  }
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]

# Scan flops of this level, found by their scan pins
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < $chain_count || $chain_count == 0} {
  utl::error FLW 910 "[llength $flops] scan flops for $chain_count chains"
}

# Scan enable
set scan_enable [port_net scan_en]
foreach flop $flops {
  [$flop findITerm SCE] connect $scan_enable
}

# Order: a serpentine over bands 20 um tall, west to east and back, so that neighbours in a chain are
# neighbours on the die. Cutting the order into equal parts gives each chain a region of its own.
set band [expr {20 * $dbu}]
set keyed {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along [$flop getName] $flop]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
  lappend order [lindex $entry 3]
}

# Cut into chains and stitch
set total [llength $order]
set start 0
for {set part 0} {$part < $chain_count} {incr part} {
  set chain [lindex $chains $part]
  set end [expr {($part + 1) * $total / $chain_count}]
  set members [lrange $order $start [expr {$end - 1}]]
  set start $end

  # A synchroniser's first stage may go metastable, so it never drives scan_out: swap it inward.
  set last [expr {[llength $members] - 1}]
  if {[string match *first_stage* [[lindex $members $last] getName]]} {
    set swap [expr {$last - 1}]
    while {$swap >= 0 && [string match *first_stage* [[lindex $members $swap] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 911 "chain $chain holds only synchroniser first stages"
    }
    set moved [lindex $members $swap]
    set members [lreplace $members $swap $swap [lindex $members $last]]
    set members [lreplace $members $last $last $moved]
  }

  # Each scan_in enters through a buffer at its pin, and each scan_out leaves through one. At the top two of
  # its chains began on a flop that hold repair left without a delay cell. In the partition a chain's ends lie
  # up to 1,500 um from its pins, and without the buffers that wire lay inside the partition's pin: its
  # timing view held it as a lumped pin load, and the top timed those ports up to 100 ps apart from flat
  # timing.
  set previous [port_net "scan_in\[$chain\]"]
  set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # scan_out comes tied low from synthesis: drop the tie and drive the port's net from the last flop
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set last_flop [lindex $members end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  puts "Scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [$last_flop getName]"
}
global_connect
