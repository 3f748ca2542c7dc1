# The partition's clock enters through one buffer at its pin, ahead of the built tree. The tree builder puts its
# root at the middle of the registers, and its wire from the pin, 1,000 um with 0.34 pF, then lay inside the
# partition's clock pin. The timing view holds that wire as a lumped pin load, timed from a sharp edge, while
# in flat timing the top's leaf drives it: the two read the partition's latency up to 50 ps apart.

set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_input_buffer]
set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin_box xMin]))}]
set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin_box yMin]))}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set tree_net [odb::dbNet_create $block clock_input_net]
$tree_net setSigType CLOCK
set moved 0
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
    incr moved
  }
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $tree_net
if {$moved == 0} {
  utl::error FLW 966 "clk_core reaches no load to move behind the clock input buffer"
}
puts "Clock input buffer: clock_input_buffer at the clk_core pin drives the $moved roots of the built tree"
