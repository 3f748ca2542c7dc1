# Macro placement helpers shared by both levels

# Instances of block masters whose master name matches the pattern, by instance name
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Width and height of an instance's master in um
proc macro_size {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a macro with its lower left corner at x y (um) and fixes it
proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Snaps a coordinate in um to the site pitch
proc on_sites {value} {
  return [expr {0.48 * round($value / 0.48)}]
}
