# acq_engine implementation constraints: functional clocks, scan_en left free

# Clocks
# clk_axi is divided by two from clk_core outside the block and arrives on its own port with its
# rising edges on clk_core's, so the two are timed together as synchronous clocks.
create_clock -name clk_core -period 9.775 [get_ports clk_core]
create_clock -name clk_axi -period 19.55 -waveform {0 9.775} [get_ports clk_axi]
create_clock -name clk_fe -period 48.876 [get_ports clk_fe]

# Test clock selection
# Test mode is held low here, so that the test clock muxes pass clk_axi and clk_fe. Two clocks defined on one
# mux output stop the tree builder (CTS-0114), and with both corners loaded their latency through the mux
# mixes the corners, so the flow repairs shift-mode hold in a second pass with the shift constraints.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set axi_clock [at_mean_arrival clk_axi]
set fe_clock [at_mean_arrival clk_fe]

# Front-end samples, west
set_input_delay {*}$fe_clock -max 18.0 [get_ports {fe_*}]
set_input_delay {*}$fe_clock -min 0.0 [get_ports {fe_*}]

# AXI4-Lite, north
set axi_inputs [get_ports {axi_awaddr[*] axi_awprot[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready
  axi_araddr[*] axi_arprot[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_clock -max 8.8 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.8 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Report stream, east
set_input_delay {*}$core_clock -max 4.9 [get_ports rpt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_clock -max 4.9 [get_ports {rpt_data[*] rpt_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {rpt_data[*] rpt_valid}]

# Scan ports, south
# Scan data moves only at the 50 ns shift clock, and a chain's ends lie anywhere in the band, up to
# 1,500 um from the channel window. Outside shift the ports keep all but 1 ns of a core cycle.
set_input_delay {*}$core_clock -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Scan enable settles over many tester cycles before a shift or a capture, and the shift mode gives it
# 25 ns. Here it gets a whole core cycle from the port.
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# Raw resets
# The three resets are asynchronous and reach only synchronisers while test mode is low. Their wires are
# bounded to one core period instead of being timed against a clock edge.
set_max_delay -ignore_clock_latency 9.775 -from [get_ports {rst_core_n rst_axi_n rst_fe_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n rst_fe_n}]

# Sample FIFO crossing
# clk_fe is asynchronous to clk_core and its only crossing is the Gray-pointer FIFO into the core. The
# pointers and the FIFO words are bounded to one core period, so that a pointer never reaches its
# synchroniser two codes apart, and hold is not checked across.
set_max_delay -ignore_clock_latency 9.775 -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]

# The scan chains run from clk_core registers into clk_fe ones. Those shift paths are timed on one clock in the
# shift mode, so between the two functional clocks they get the same bound and no hold check.
set_max_delay -ignore_clock_latency 9.775 -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
