# Port budgets count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(ACQ_FLOW_SDC)
estimate_parasitics -placement

# SRAM clock pins on a shorter branch
source $::env(ACQ_FLOW)/scripts/sram_clock.tcl
estimate_parasitics -placement

# Clocks behind the test clock muxes balanced to clk_core, at the top
if {[[ord::get_db_block] findBTerm clk_axi] ne "NULL"} {
  source $::env(ACQ_FLOW)/scripts/clock_balance.tcl
  estimate_parasitics -placement
}

# Long clock wires, then setup and hold repair on the propagated clocks. Cells that the repairs place
# over a partition may need more than the legaliser's default reach to get out.
repair_clock_nets
estimate_parasitics -placement
repair_timing_helper

# Shift-mode hold at the top: with test mode high, the AXI and sample registers take clk_core through the
# test clock muxes, which the functional constraints leave untimed
if {[[ord::get_db_block] findBTerm clk_axi] ne "NULL"} {
  set_case_analysis 1 [get_ports test_mode]
  repair_timing_helper -hold
  set_case_analysis 0 [get_ports test_mode]
}
detailed_placement -max_displacement {1000 1000}
check_placement -verbose
