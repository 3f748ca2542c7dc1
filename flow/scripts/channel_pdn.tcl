# acq_channel power grid: Metal1 rails, Metal5 straps across the block and over the SRAMs, TopMetal1
# straps that carry the supply pins for the top's grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
pdngen

# Metal5 straps, in a second pass
# pdngen cannot join Metal1 rails to Metal5 straps that run parallel to them and stops with PDN-0179,
# so these straps are added once the rails are in place and join only the TopMetal1 straps above.
# Each strap runs midway between two rails (rails every 3.78 um from the core's lower edge), clear of
# the rails' via stacks to TopMetal1.
pdngen -reset
define_pdn_grid -name strap_grid -voltage_domains CORE
add_pdn_stripe -grid strap_grid -layer Metal5 -width 1.8 -pitch 52.92 -spacing 24.66 -offset 13.23
add_pdn_connect -grid strap_grid -layers {Metal5 TopMetal1}

# SRAMs
# Each SRAM's VDD! pins cover only the 42 to 47 um next to its signal pins, so the Metal5 straps over
# the macros run at half the core pitch to cross every Metal4 supply pin of all three nets.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -pitch 25.2 -offset 12.6
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# The flow runs pdngen on these two grids once this script returns
