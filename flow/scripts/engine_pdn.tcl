# acq_engine power grid: Metal1 rails where the top's cells sit, TopMetal1 and TopMetal2 straps, Metal5
# straps over the top's own SRAMs, and the partitions joined from TopMetal2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# TopMetal2 runs across the partitions too, since their abstracts leave it free; TopMetal1 stops at
# their edges, where their own TopMetal1 straps carry their supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Top SRAMs
# Each SRAM's VDD! pins cover only the 42 to 47 um next to its signal pins, so the Metal5 straps over
# the macros run at 25.2 um to cross every Metal4 supply pin of all three nets.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -pitch 25.2 -offset 12.6
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Partitions: vias only, from the core grid's TopMetal2 straps to each partition's TopMetal1 pins
define_pdn_grid -name partition_grid -macro -cells {acq_channel} -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
