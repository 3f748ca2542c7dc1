# acq_channel partition, hardened once and placed four times in acq_engine

export DESIGN_NAME = acq_channel
export DESIGN_NICKNAME = acq_channel
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Constraints
export SDC_FILE = $(ACQ_ROOT)/constraints/acq_channel_flow.sdc
export ACQ_FLOW_SDC = $(SDC_FILE)

# Outline and core: 1,500 x 960 um, core on the site grid (0.48 um) and rows (3.78 um)
export DIE_AREA = 0 0 1500.00 960.12
export CORE_AREA = 4.80 3.78 1495.20 956.34

# Floorplan
export FOOTPRINT_TCL = $(ACQ_FLOW)/scripts/channel_floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(ACQ_FLOW)/scripts/channel_pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
# Spare groups within 240 um of every cell, at least 13 (specification, section Spare cells)
export SPARE_REACH = 240
export SPARE_MIN_GROUPS = 13
# Repair leaves a third of each slew limit spare, where the shared setting leaves a fifth. Routed wires to the
# work banks' input pins add up to 0.14 ns over the repair's estimate: at a fifth, the fourth clean run's worst
# SRAM input came to 0.5927 ns against the macros' 0.5952 ns at the slow corner, and a rebuild with the boundary
# buffers to 0.614 ns (u_fft/u_bank1/u_macro/B_DIN[6], from an sg13g2_buf_1 100 um away).
export SLEW_MARGIN = 35

# Routing: signals on Metal1 to Metal5, supply straps on Metal5 and TopMetal1
export MAX_ROUTING_LAYER = Metal5

# Diodes beside each gate that an input port drives and beside each SRAM input, after the global route's
# repairs (boundary_antennas.tcl)
export POST_GLOBAL_ROUTE_TCL = $(ACQ_FLOW)/scripts/boundary_antennas.tcl
