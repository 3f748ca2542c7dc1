# acq_engine top level: its own logic in the band, the spine and the channel, and four acq_channel placements

export DESIGN_NAME = acq_engine
export DESIGN_NICKNAME = acq_engine
SRAM_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Partition views, from the partition's run of the same variant
CHANNEL_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/acq_channel/$(FLOW_VARIANT)
export ADDITIONAL_LEFS += $(CHANNEL_RESULTS)/acq_channel.lef
export ADDITIONAL_GDS += $(CHANNEL_RESULTS)/6_final.gds
export ADDITIONAL_LIBS += $(CHANNEL_RESULTS)/acq_channel_slow.lib
BLOCK_SLOW_VIEWS = $(CHANNEL_RESULTS)/acq_channel_slow.lib
BLOCK_FAST_VIEWS = $(CHANNEL_RESULTS)/acq_channel_fast.lib
BLOCK_TYP_VIEWS = $(CHANNEL_RESULTS)/acq_channel_typ.lib

# The partition enters synthesis as its Liberty cell, so its own source stays out
export VERILOG_FILES := $(filter-out %/acq_channel.sv,$(VERILOG_FILES))

# Constraints
export SDC_FILE = $(ACQ_ROOT)/constraints/acq_engine_flow.sdc
export ACQ_FLOW_SDC = $(SDC_FILE)

# Outline and core: 3,160 x 2,450 um, core on the site grid (0.48 um) and rows (3.78 um)
export DIE_AREA = 0 0 3160.00 2450.00
export CORE_AREA = 9.60 11.34 3150.24 2438.10

# Floorplan
export FOOTPRINT_TCL = $(ACQ_FLOW)/scripts/engine_floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(ACQ_FLOW)/scripts/engine_pdn.tcl

# Placement
export PLACE_DENSITY = 0.58
# Spare groups within 240 um of every cell, 140 um in the report corner east of the surface SRAM and 200 um in
# the spine, at least 8 (specification, section Spare cells)
export SPARE_REACH = 240
export SPARE_MIN_GROUPS = 8
export SPARE_DENSE = {2395.28 1015.48 3150.24 1449.08 140} {1540.24 1449.08 1620.08 2438.10 200}
# The placement repair buffers the long port nets down the south channel, where global placement leaves no cell:
# on the first top placement with groups, six of those buffers lay 247 to 324 um from every group. Every free
# footprint therefore counts as a cell here. The partition's cells fill its free area at global placement.
export SPARE_COVER_FREE = 1
# Groups below the band (the south channel and the south edge) hold no flops. The cells that they reach are the
# placement repair's buffers on long partition and port nets, and the clock structure has no tap there: in the
# third staged build of revision 1.2, three channel groups' flops, down to the core's edge, joined the two band taps
# nearest in x, whose trees then spanned 1,440 um, and the top's registers spread over 0.710 ns.
export SPARE_NO_FLOPS = {9.60 11.34 3150.24 1005.48}
export PRE_GLOBAL_PLACE_TCL = $(ACQ_FLOW)/scripts/below_band.tcl
# The blockage would also keep the spare groups out of the channel, so it is taken off after global placement
export POST_GLOBAL_PLACE_TCL = $(ACQ_FLOW)/scripts/engine_post_global_place.tcl
# The antenna repair after global routing adds diodes to long top nets after the last timing repair. At 20%
# spare the core reset net ended at 2.57 ns of slew with 16 diodes, over the 2.51 ns limit.
export SLEW_MARGIN = 50
export CAP_MARGIN = 50
# Repair buffers long nets along their straight line, which can put a buffer over a band SRAM or a
# partition's halo, farther from a legal site than the legaliser's default reach
export PRE_DETAIL_PLACE_TCL = $(ACQ_FLOW)/scripts/wide_legalise.tcl

# Clock tree
export CLOCK_MAX_WIRE_LENGTH = 400
# At a lead of 0.75 ns the routed ring SRAM clock came 0.2 ns later than estimated, level with the L1C writer
# registers, and the SRAM's address hold time of 0.59 ns at the slow corner was missed by 0.13 ns
export SRAM_CLOCK_LEAD = 1.0
# The clk_core structure is built ahead of the tree builder (clock_structure.tcl), which then builds only the
# local trees below its taps, gates and muxes, and is matched after it (clock_structure_balance.tcl). The
# partitions' registers take PARTITION_CLOCK_LATENCY behind their clock pin at the slow corner, so their pins
# lead the top's registers by that much. It is the mean latency of acq_channel's registers timed from a sharp
# edge at its pin, with 0.027 ns for the slew that the top gives the pin: 2.026 ns since the partition's clock
# enters through a buffer at its pin (tests/clock_structure on a partition built with it, from the fourth clean
# run's placement), 1.903 ns before. The muxes' test inputs lead the core registers by TEST_CLOCK_LEAD, since
# the AXI and sample registers' input budgets count from the core mean in test mode. The tree builder's options
# are set by the structure script.
export PRE_CTS_TCL = $(ACQ_FLOW)/scripts/clock_structure.tcl
export PARTITION_CLOCK_LATENCY = 2.05
export TEST_CLOCK_LEAD = 0.1

# Repair
# With both corners loaded the flow's hold repair put fourteen delay cells on one u_peaks path, which then
# missed setup by 2.4 ns at the slow corner alone. The top repairs setup only after the tree and leaves its
# repair after global routing to engine-grt-repair, which reads one corner and one sign-off mode a session.
export CTS_HOLD_REPAIR = 0
export SKIP_INCREMENTAL_REPAIR = 1

# Routing: signals on Metal1 to TopMetal1, supply straps on TopMetal1 and TopMetal2
export MAX_ROUTING_LAYER = TopMetal1
# Metal4 and up carry no pin access at the top. At 0.15 the results logic beside the surface SRAM's pins
# overflowed Metal5 by one track in four gcells.
export UPPER_LAYER_ADJUSTMENT = 0.10
# With the partition views on their own extractions and the partition-path branches, global route at the
# stock 30 congestion iterations ended with one Metal3 overflow in the band beside u_results/u_peaks
# (capacity 23, usage 24); 100 iterations ended with none, for 0.4% more wire
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# ECO on the routed database
# The last hold and load misses that sign-off finds are repaired on the routed top, with the kit's extraction
# rules that sign-off uses. Its timing equals sign-off's on the same layout (run record Top closure), so the
# margin only covers the rerouting of the repaired nets.
export ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export ECO_HOLD_MARGIN = 0.05
