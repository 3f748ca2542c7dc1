# Repair on the globally routed database with the sign-off constraints, one corner and one mode a session
# With both corners loaded the flow's own repair mixed their clock latencies, and its single SDC times the
# AXI and sample inputs against their own clocks where shift mode times them against clk_core. Each session
# here reads one corner and one mode's sign-off SDC, repairs, and writes 5_1_grt.odb back.
# make run RUN_SCRIPT=grt_repair.tcl with REPAIR_STEP (design, hold, setup or diodes), REPAIR_CORNER and REPAIR_MODE

set step $::env(REPAIR_STEP)
set corner $::env(REPAIR_CORNER)
set mode $::env(REPAIR_MODE)
set database $::env(RESULTS_DIR)/5_1_grt.odb
puts "Repair after global route: $step, $corner corner, $mode mode"

# Views of one corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Routing as the flow left it, with its guides, then incremental routing of what the repair changes
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing

# The constraints after the parasitics: the SDC counts the port budgets from the register nearest the mean
# clock arrival, which it picks as it is read, and without parasitics it picked another one
set ::clock_tree_built 1
read_sdc [file normalize $::env(ACQ_FLOW)/../constraints/$::env(DESIGN_NAME)_$mode.sdc]
global_route -start_incremental
report_worst_slack -max
report_worst_slack -min

switch $step {
  design {
    # Slew and load limits hold in every mode, so the test controls' nets are repaired with their case lifted
    foreach port {scan_en test_mode} {
      catch {unset_case_analysis [get_ports $port]}
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
  hold {
    if {$mode eq "shift"} {
      source $::env(ACQ_FLOW)/scripts/shift_hold_scope.tcl
    }
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
  }
  setup {
    # Buffers stay, so that the hold cells of the earlier sessions and the port buffers are kept
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
  }
  diodes {
    # The antenna diodes at the blocks' pins, once no repair follows
    source $::env(ACQ_FLOW)/scripts/boundary_antennas.tcl
  }
  default {
    utl::error FLW 940 "unknown repair step $step"
  }
}

# Legalise what the repair added, wide enough to leave a partition at the top
if {[file exists $::env(ACQ_FLOW)/scripts/wide_legalise.tcl] && $::env(DESIGN_NAME) eq "acq_engine"} {
  source $::env(ACQ_FLOW)/scripts/wide_legalise.tcl
}
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# Buffers that the repair put over a partition or an SRAM end up far from their net's straight line, so
# the design step repairs once more with every cell at its legal place
if {$step eq "design"} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $database
