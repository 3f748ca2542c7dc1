# Port budgets count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(ACQ_FLOW_SDC)
estimate_parasitics -placement

# The top's clock structure matched, its SRAM clock pins included, and clk_axi to clk_core. The partition's
# SRAM clock pins move to a shorter branch of its tree.
set top_level [expr {[[ord::get_db_block] findBTerm clk_axi] ne "NULL"}]
if {!$top_level} {
  source $::env(ACQ_FLOW)/scripts/clock_input_buffer.tcl
}
if {$top_level} {
  source $::env(ACQ_FLOW)/scripts/clock_structure_balance.tcl
  source $::env(ACQ_FLOW)/scripts/clock_balance.tcl
} else {
  source $::env(ACQ_FLOW)/scripts/sram_clock.tcl
}
estimate_parasitics -placement

# Long clock wires, then setup and hold repair on the propagated clocks. Cells that the repairs place
# over a partition may need more than the legaliser's default reach to get out.
# At the resizer's own wire limit a 1,000 um leaf of the top's tree reached 216 ps of clock slew at the typical
# corner, over the 150 ps that sign-off allows, so the top sets a limit of its own.
if {$::env(CLOCK_MAX_WIRE_LENGTH) > 0} {
  repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_LENGTH)
} else {
  repair_clock_nets
}
estimate_parasitics -placement
if {$::env(CTS_HOLD_REPAIR)} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}

# Shift-mode hold at the top: with test mode high, the AXI and sample registers take clk_core through the
# test clock muxes, which the functional constraints leave untimed
if {$::env(CTS_HOLD_REPAIR) && $top_level} {
  set_case_analysis 1 [get_ports test_mode]
  repair_timing_helper -hold
  set_case_analysis 0 [get_ports test_mode]
}
detailed_placement -max_displacement {1000 1000}
check_placement -verbose
