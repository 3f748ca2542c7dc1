# ECO on the routed top: the last hold and load misses of sign-off, on the routed database
# One corner and one mode a round, on parasitics of the routing.
# New and moved cells lose their nets' wires, and only those nets are routed again.
# make run RUN_SCRIPT=eco_repair.tcl with ECO_INPUT, the routed database, ECO_CORNER, ECO_MODE and ECO_SPEF at that corner

# Views of one corner. The shift constraints time the inputs from the mean clock arrival, which a session
# with two corners takes from the slow one at the fast corner too, so each round loads one corner. The
# parasitics of the same routing at that corner are extracted beforehand, as sign-off does: extraction in
# this session would drop the router's patches.
set corner $::env(ECO_CORNER)
set ::env(ECO_LIBS) $::env([string toupper $corner]_LIB_FILES)
set mode $::env(ECO_MODE)
set ::env(ECO_SDC) [file normalize $::env(ACQ_FLOW)/../constraints/$::env(DESIGN_NAME)_$mode.sdc]
source $::env(ACQ_FLOW)/scripts/eco_load.tcl
if {$mode eq "shift"} {
  source $::env(ACQ_FLOW)/scripts/shift_hold_scope.tcl
}
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
report_worst_slack -min
report_check_types -max_capacitance -max_slew -violators

# Cells as the router left them
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The test clock muxes matched again on the routing's parasitics, ahead of the repairs that follow
if {$corner eq "slow"} {
  source $::env(ACQ_FLOW)/scripts/eco_clock_lead.tcl
}

# Setup and then hold at the slow corner, hold at the others, then slews and loads over their limit by a
# stronger driver, or by a buffer after a driver that has none. Hold at the slow corner binds at the SRAM data
# inputs, whose hold time grows with the input slew (0.85 ns at ring L5's A_DIN, which missed by 0.011 ns in
# the clean sign-off run of commit e81bbcc, after the repair at global route had met it).
if {$corner eq "slow"} {
  # Buffers stay, so that the hold cells of the fast rounds are kept
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
sta::redirect_string_begin
report_check_types -max_capacitance -max_slew -violators
set violators [sta::redirect_string_end]
set resized_names {}
set slew_buffer sg13g2_buf_4
set slew_count 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set pin [sta::find_pin $name]
  if {$pin eq "" || [$pin is_top_level_port]} {
    continue
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set driver [expr {[$iterm isOutputSignal] ? $iterm : ""}]
  if {$driver eq "" && $net ne "NULL"} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [sta::find_instance [[$driver getInst] getName]]
  if {[lsearch -exact $resized_names [get_full_name $inst]] >= 0} {
    continue
  }
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  set done 0
  if {[regexp {^(.*_)([0-9]+)$} $cell -> stem drive]} {
    foreach stronger [list [expr {$drive * 2}] [expr {$drive * 4}]] {
      if {[llength [get_lib_cells */$stem$stronger]]} {
        replace_cell $inst [lindex [get_lib_cells */$stem$stronger] 0]
        lappend resized_names [get_full_name $inst]
        puts "ECO: [get_full_name $inst] $cell -> $stem$stronger for $name"
        set done 1
        break
      }
    }
  }
  # A driver with no stronger drive, such as a hold delay cell, gets a buffer beside it over all its loads
  if {!$done} {
    set net_name [[$driver getNet] getName]
    lassign [[$driver getInst] getLocation] x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $slew_buffer -net [get_nets $net_name] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_slew_${corner}_${mode}_$slew_count -net_name eco_slew_${corner}_${mode}_net_$slew_count
    lappend resized_names [get_full_name $inst]
    puts "ECO: eco_slew_${corner}_${mode}_$slew_count ($slew_buffer) after [get_full_name $inst] ($cell) for $name"
    incr slew_count
  }
}

# Only new and resized cells move, whether the repair or the load fix resized them: the others are locked
# while the legaliser runs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets of every new or moved cell are routed again, and the clock nets of the test clock muxes' new buffers
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [string match clock_eco_lead_* $name])} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
