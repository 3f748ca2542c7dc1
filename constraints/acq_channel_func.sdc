# acq_channel, functional mode

# Core clock
create_clock -name clk_core -period 9.775 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan enable and test mode are held low in functional operation, so the scan multiplexers pass
# functional data and the reset synchroniser drives every flop.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary drivers and loads
# The top drives every partition input from a register or a repeater no stronger than sg13g2_buf_4, and
# places a repeater within about 40 um of every partition output, which is about 10 fF with its wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets, half the core period on each side of the boundary
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set port_budget 4.8875

# Sample bus
set_input_delay {*}$core_clock -max $port_budget [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_data[*] smp_valid}]

# Legendre stream
set_input_delay {*}$core_clock -max $port_budget [get_ports {leg_valid leg_bits[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {leg_valid leg_bits[*]}]
set_output_delay {*}$core_clock -max $port_budget [get_ports {leg_req leg_start[*] leg_offset[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {leg_req leg_start[*] leg_offset[*]}]

# Configuration bus
set_input_delay {*}$core_clock -max $port_budget [get_ports {cfg_write cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {cfg_write cfg_addr[*] cfg_data[*]}]

# Pass control
set_input_delay {*}$core_clock -max $port_budget [get_ports {pass_start pass_dwell_first pass_block_first}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {pass_start pass_dwell_first pass_block_first}]
set_output_delay {*}$core_clock -max $port_budget [get_ports pass_done]
set_output_delay {*}$core_clock -min 0.0 [get_ports pass_done]

# Energy readout
set_input_delay {*}$core_clock -max $port_budget [get_ports {nrg_req nrg_req_lag[*] nrg_req_shift[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {nrg_req nrg_req_lag[*] nrg_req_shift[*]}]
set_output_delay {*}$core_clock -max $port_budget [get_ports {nrg_valid nrg_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {nrg_valid nrg_data[*]}]

# Scan and test
set_input_delay {*}$core_clock -max $port_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Raw core reset
# rst_core_n is asynchronous and reaches only the partition's own synchroniser in this mode.
# Its wire is bounded to the partition's half of a core period instead of being timed against a clock edge.
set_max_delay -ignore_clock_latency $port_budget -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
