# Setup repair after placement, on ideal clocks; the cells it adds are legalised by detailed placement
estimate_parasitics -placement

# The top holds test mode low by case analysis, which hides its net from repair_design, so the net is
# repaired once with the case lifted.
if {[[ord::get_db_block] findBTerm clk_axi] ne "NULL"} {
  unset_case_analysis [get_ports test_mode]
  repair_design_helper
  set_case_analysis 0 [get_ports test_mode]
}

repair_timing_helper -setup
