# The top's clocks behind the test clock muxes, balanced to clk_core. Needs the functional constraints read
# with the tree built.
# clk_axi is timed as synchronous to clk_core, and their registers' mean arrivals must lie within 0.3 ns:
# delay cells, then buffers for the last steps, go in one at a time ahead of the AXI mux's functional input
# until the gap is below 0.15 ns. In test mode both muxes pass clk_core, so each mux's test input moves
# up the core tree to the net that brings its registers level with the core registers.

source /opt/signoff/sdc.tcl
source $::env(ACQ_FLOW)/scripts/clock_tree_util.tcl

set balance_limit 0.15
set coarse_cell sg13g2_dlygate4sd3_1
set fine_cell sg13g2_buf_4
set fine_below 0.8
set balance_max_stages 60

set max_fanout 8
set block [ord::get_db_block]

proc clock_mux {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  utl::error FLW 930 "no clock mux matches $pattern"
}

# AXI functional clock
set mux [clock_mux *u_axi_clock_mux*]
set select [$mux findITerm A0]
lassign [$mux getLocation] x y

set means [register_means]
set gap [expr {[dict get $means clk_core] - [dict get $means clk_axi]}]
puts [format "Clock balance: clk_core %.3f ns, clk_axi %.3f ns" [dict get $means clk_core] [dict get $means clk_axi]]
set stage 0
while {$gap > $balance_limit && $stage < $balance_max_stages} {
  set upstream [$select getNet]
  set master [[ord::get_db] findMaster [expr {$gap > $fine_below ? $coarse_cell : $fine_cell}]]
  set buffer [odb::dbInst_create $block $master "clock_balance_$stage"]
  set net [odb::dbNet_create $block "clock_balance_net_$stage"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $select disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm X] connect $net
  $select connect $net
  incr stage
  estimate_parasitics -placement
  set means [register_means]
  set gap [expr {[dict get $means clk_core] - [dict get $means clk_axi]}]
}
global_connect
puts [format "Clock balance: %d buffers ahead of %s, clk_axi now %.3f ns, %.3f ns behind clk_core" \
  $stage [$mux getName] [dict get $means clk_axi] $gap]
if {$gap > $balance_limit} {
  utl::warn FLW 931 "clk_axi still [format %.3f $gap] ns ahead of clk_core"
}

# Test inputs: the subtree below each mux is measured on its functional clock
foreach {pattern clock} {*u_axi_clock_mux* clk_axi *u_fe_clock_mux* clk_fe} {
  set mux [clock_mux $pattern]
  set functional [rise_arrival [sta::find_pin "[$mux getName]/A0"]]
  set subtree [expr {[dict get $means $clock] - $functional}]
  set target [expr {[dict get $means clk_core] - $subtree}]
  set test_input [$mux findITerm A1]
  set before [rise_arrival [sta::find_pin "[$mux getName]/A1"]]
  lassign [branch_net_nearest $test_input $target $max_fanout] best arrival
  if {$best ne "" && $best ne [$test_input getNet]} {
    $test_input disconnect
    $test_input connect $best
  }
  puts [format "Clock balance: %s/A1 %.3f ns -> %.3f ns, target %.3f ns" [$mux getName] $before \
    [expr {$best eq "" ? $before : $arrival}] $target]
}
puts "Clock balance: removed [remove_unloaded_buffers] clock buffers left without loads"
