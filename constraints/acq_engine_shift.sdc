# acq_engine, scan shift and capture at 20 MHz

# Clocks
# The tester runs every clock at 50 ns; in test mode the AXI and sample domains take clk_core through
# their test clock muxes, so clk_axi and clk_fe reach no register.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_axi -period 50.0 [get_ports clk_axi]
create_clock -name clk_fe -period 50.0 [get_ports clk_fe]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Test mode is held high for the whole test, so every register runs on clk_core and takes its reset from
# the reset ports directly. scan_en stays free so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary drivers and loads
# Every input is driven by a cell no stronger than sg13g2_buf_4 at the chip level, and every output sees
# about 10 fF, a repeater or register input with a short wire beside the block.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# Every data port at half the shift period against clk_core, which clocks all registers in test mode

# Front-end samples, west
set_input_delay {*}$core_clock -max 25.0 [get_ports {fe_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {fe_*}]

# AXI4-Lite, north
set axi_inputs [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
  axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$core_clock -max 25.0 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 25.0 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# Report stream, east
set_input_delay {*}$core_clock -max 25.0 [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_clock -max 25.0 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# Scan ports, south
set_input_delay {*}$core_clock -max 25.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 25.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Raw resets
# The three resets are asynchronous and in test mode reach every register's reset directly. Their wires are
# bounded to one core period, as in functional mode, instead of being timed against a clock edge.
set_max_delay -ignore_clock_latency 9.775 -from [get_ports {rst_core_n rst_axi_n rst_fe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_fe_n}]
