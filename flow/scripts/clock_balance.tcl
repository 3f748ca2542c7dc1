# clk_axi balanced to clk_core. Needs the functional constraints read with the tree built, and the procedures of
# clock_structure_balance.tcl.
# clk_axi is timed as synchronous to clk_core, and their registers' mean arrivals must lie within 0.3 ns, so
# buffers go in ahead of the AXI mux's functional input. They are of a drive that the late kit update keeps,
# because a delay cell here would have to be replaced by the ECO inside the clock tree.

source /opt/signoff/sdc.tcl
source $::env(ACQ_FLOW)/scripts/clock_tree_util.tcl

set mux ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_axi_clock_mux* [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    set mux $inst
  }
}
if {$mux eq ""} {
  utl::error FLW 930 "no AXI clock mux found"
}

proc axi_mean {} {
  estimate_parasitics -placement
  return [dict get [register_means] clk_axi]
}

set core [dict get [register_means] clk_core]
set axi [delay_to [$mux findITerm A0] $core clock_balance [list axi_mean]]
global_connect
puts [format "Clock balance: clk_axi at %.3f ns, clk_core at %.3f ns" $axi $core]

# The structure is held where it was matched: once legal, its nodes, legs and pads are FIRM, so that the repairs
# after the tree place their cells around them. In the fourth staged build of revision 1.2 those repairs moved the
# band root's pads at the crowded mouth of the south channel up to 27 um apart (release 1.1: 2 um), the routed
# top registers came 0.10 ns later than at the tree stage (release 1.1: 0.005 ns) while the test clock muxes' legs
# kept their delay, and in shift mode the sample clock mux's registers led the mean by 0.31 ns against the 0.1 ns
# matched, which spread the top's registers over 0.514 ns.
detailed_placement -max_displacement {1000 1000}
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_* [$inst getName]] && [is_clock_buffer $inst]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Clock structure: $held buffers of the structure held in place"
