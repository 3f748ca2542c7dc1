# Pin rows along the die edge, one interface after another

# Pin row length for a number of pins
proc row_length {count pitch} {
  return [expr {($count - 1) * $pitch}]
}

# Ports whose names match the patterns, in pattern order, each bus by name and then bit
proc ports_matching {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || $name in $ordered || ![string match $pattern $name]} {
        continue
      }
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend found [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Places the named ports in a row on one edge, from a start point along it (um), every pitch um, taking
# the layers in turn. Bottom and top rows run west to east, left and right rows south to north.
proc place_pin_row {names edge start pitch layers} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    incr index
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set length [expr {4 * $width}]
    switch $edge {
      bottom {
        set location [list $position [expr {[$die yMin] / double($dbu)}]]
        set size [list $width $length]
      }
      top {
        set location [list $position [expr {[$die yMax] / double($dbu)}]]
        set size [list $width $length]
      }
      left {
        set location [list [expr {[$die xMin] / double($dbu)}] $position]
        set size [list $length $width]
      }
      right {
        set location [list [expr {[$die xMax] / double($dbu)}] $position]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}
