# Test clock muxes matched again on the routed top, in a slow round of eco_repair.tcl: in shift mode the AXI and
# sample registers take clk_core through their mux's test input, which the tree stage padded until they led the
# core registers' mean by TEST_CLOCK_LEAD on the placement estimate. The routed band comes later than that
# estimate while the muxes' legs keep their delay: in the fourth and fifth staged builds of revision 1.2 the
# sample mux's registers led by 0.31 and 0.24 ns, which spread the top's registers over 0.514 and 0.538 ns in
# shift mode. Here each test input gets buffers in front until its registers lead by TEST_CLOCK_LEAD on the
# parasitics of the routing, within half a buffer's delay. Buffers are only added, so a round never undoes one.
# Needs eco_load.tcl's session and the block's cells as the router left them in `before`.

set lead $::env(TEST_CLOCK_LEAD)
set lead_cell sg13g2_buf_4

# Registers below a clock net, through its buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[registers_below $out]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      # The timer's names, without the database's escapes
      lappend found [string map {\\ {}} "[$inst getName]/CLK"]
    }
  }
  return $found
}

# Mean rising arrival, each pin's midway between early and late as sign-off gives it
proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set pin [get_pins $name]
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The core registers' mean with test_mode low: the top's own registers on clk_core, without the muxes' registers,
# the partitions' clock pins or the SRAMs'
set block [ord::get_db_block]
set muxes {}
set mux_registers {}
foreach mux_name {u_axi_clock_mux/u_cell u_fe_clock_mux/u_cell} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "ECO-LEAD no $mux_name"
  }
  set registers [registers_below [[$mux findITerm X] getNet]]
  if {![llength $registers]} {
    error "ECO-LEAD no register below $mux_name"
  }
  dict set muxes $mux_name $registers
  foreach name $registers {
    dict set mux_registers $name 1
  }
}
report_worst_slack -max
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */CLK $name] && ![dict exists $mux_registers $name]} {
    lappend core_pins $name
  }
}
if {![llength $core_pins]} {
  error "ECO-LEAD no clk_core register"
}
set core_mean [mean_arrival $core_pins]
dict for {mux_name registers} $muxes {
  set mux [$block findInst $mux_name]
  set wanted [expr {$core_mean - $lead}]
  set_case_analysis 1 [get_ports test_mode]
  set value [mean_arrival $registers]
  set stage 0.12
  set added 0
  set label [string map {/ _ u_ ""} $mux_name]
  while {$wanted - $value > $stage / 2 && $added < 20} {
    set input [$mux findITerm A1]
    set upstream [$input getNet]
    set name clock_eco_lead_${label}_$added
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $lead_cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $upstream
    [$pad findITerm X] connect $net
    $input connect $net
    $pad setLocation {*}[$mux getLocation]
    $pad setPlacementStatus PLACED
    incr added
    set before_value $value
    set value [mean_arrival $registers]
    set stage [expr {max(0.05, $value - $before_value)}]
  }
  set_case_analysis 0 [get_ports test_mode]
  puts [format "ECO-LEAD %s: %d registers at %.3f ns, core registers at %.3f ns, lead %.3f ns against %.3f, %d buffers added" \
    $mux_name [llength $registers] $value $core_mean [expr {$core_mean - $value}] $lead $added]
}
