# ORFS settings shared by acq_channel and acq_engine

ACQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export ACQ_FLOW := $(ACQ_ROOT)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2

# Build folders and threads
export WORK_HOME ?= $(ACQ_ROOT)/build/flow
export FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
export NUM_CORES = $(FLOW_THREADS)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(ACQ_ROOT)/rtl/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(ACQ_ROOT)/rtl/acq_*.sv)))

# Libraries: the slow corner maps and repairs setup, the fast one repairs hold
export ADDITIONAL_LEFS += $(foreach name,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS += $(foreach name,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_LIBS += $(foreach name,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach name,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach name,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib) $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach name,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib) $(BLOCK_TYP_VIEWS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The partition's twiddle table is a 7,680-bit ROM and is meant to become logic
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan
export MAKE_TRACKS = $(ACQ_FLOW)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(ACQ_FLOW)/scripts/fastroute.tcl
export UPPER_LAYER_ADJUSTMENT ?= 0.15
export POST_FLOORPLAN_TCL = $(ACQ_FLOW)/scripts/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(ACQ_FLOW)/scripts/macro_halos.tcl
# Macros and pins are placed by each level's FOOTPRINT_TCL, which the flow's pin placer then leaves
# alone. That variable would also load the pad ring's views, which neither level has.
export LOAD_ADDITIONAL_FILES = 0

# Placement
export POST_GLOBAL_PLACE_TCL = $(ACQ_FLOW)/scripts/post_global_place.tcl
export POST_RESIZE_TCL = $(ACQ_FLOW)/scripts/place_repair.tcl
export SETUP_SLACK_MARGIN = 0.05
# Repair leaves a fifth of each slew and load limit spare: routed wires added up to 0.09 ns to SRAM
# input slews, past the macros' 0.595 ns limit, after a repair against the placement estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ACQ_FLOW)/scripts/post_cts.tcl
export CLOCK_MAX_WIRE_LENGTH ?= 0
export SRAM_CLOCK_LEAD ?= 0.75
export CTS_HOLD_REPAIR ?= 1
# Hold is repaired on the flow's estimate with both corners loaded; sign-off extracts each corner
# afresh, and at 0.08 ns three input-port paths of the partition still missed by up to 5 ps.
export HOLD_SLACK_MARGIN = 0.12
# Margin of the repair with the sign-off constraints after the top's global route, one corner at a time. At
# 0.05 ns the routed AXI input paths of shift mode still missed by up to 0.13 ns.
export REPAIR_HOLD_MARGIN = 0.15

# Routing and finishing
export MIN_ROUTING_LAYER = Metal2
# Fill without decap cells, which break Metal1 spacing (M1.b) beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The top's test clock muxes select a clock ahead of its reference pin, where report_checks -from
# never ends, and the metrics reports use it
export SKIP_REPORT_METRICS = 1
