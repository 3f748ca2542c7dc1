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
