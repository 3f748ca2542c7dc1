# Flow targets for both levels, for the top Makefile to include.
# make channel-place FLOW_THREADS=8 FLOW_VARIANT=base, and likewise for engine-*.

ACQ_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_STAGES = synth floorplan place cts grt route finish

# ORFS runs one step at a time: its rules are not written for parallel make, and make test runs with -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_THREADS=$(FLOW_THREADS) FLOW_VARIANT=$(FLOW_VARIANT)
CHANNEL_FLOW = $(ORFS) DESIGN_CONFIG=$(ACQ_FLOW_DIR)/acq_channel/config.mk
ENGINE_FLOW = $(ORFS) DESIGN_CONFIG=$(ACQ_FLOW_DIR)/acq_engine/config.mk
FLOW_RESULTS = $(ACQ_FLOW_DIR)/../build/flow/results/ihp-sg13g2

.PHONY: $(addprefix channel-,$(FLOW_STAGES)) $(addprefix engine-,$(FLOW_STAGES))
.PHONY: channel-views channel-check engine-check engine-views

# Content stamps
# A stage runs when the hash of its inputs differs from its stamp (flow/stamp.py exits 3), and the stages
# after it follow. Otherwise its outputs are dated in flow order, so that ORFS takes them as up to date in a
# fresh checkout. This also keeps ORFS's finish target, which merges the GDS again at every call, away from
# a signed-off layout. The recipe lines run under make -n as well, to check the stamps, so their commands
# must be make calls only.
# Settings on make's command line count as inputs, all but these, which change no result.
STAMP_IGNORED = FLOW_THREADS FLOW_VARIANT TEST_JOBS ADOPT_LEVELS SIGNOFF_JOBS
STAMP = python3 $(ACQ_FLOW_DIR)/stamp.py --variant $(FLOW_VARIANT) \
  --overrides '$(filter-out $(patsubst %,%=%,$(STAMP_IGNORED)),$(MAKEOVERRIDES))' \
  --value grt-repair='$(ENGINE_REPAIR_STEPS)' --value eco='$(ENGINE_ECO_ROUNDS) $(ENGINE_ECO_SETUP_MARGIN)' \
  $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)
staged = $(STAMP) current $(1) $(2) || { test $$? = 3 && $(STAMP) drop $(1) $(2) && $(3) && $(STAMP) write $(1) $(2); }

# Partition
channel-floorplan: channel-synth
channel-place: channel-floorplan
channel-cts: channel-place
channel-grt: channel-cts
channel-route: channel-grt
channel-finish: channel-route
$(addprefix channel-,$(FLOW_STAGES)):
	+@$(call staged,acq_channel,$(@:channel-%=%),$(CHANNEL_FLOW) $(@:channel-%=%))

# Timing views (flow/views.mk)
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLOW_LOGS = $(ACQ_FLOW_DIR)/../build/flow/logs/ihp-sg13g2
.PHONY: channel-views-run engine-views-run
channel-views: channel-finish
	+@$(call staged,acq_channel,views,$(MAKE) --no-print-directory channel-views-run)
channel-views-run:
	$(call write_views,$(CHANNEL_FLOW),$(FLOW_RESULTS)/acq_channel/$(FLOW_VARIANT),$(KIT_RCX_RULES),$(FLOW_LOGS)/acq_channel/$(FLOW_VARIANT))

# Top, on the partition's views of the same variant
$(addprefix engine-,$(FLOW_STAGES)): channel-views
engine-floorplan: engine-synth
engine-place: engine-floorplan
engine-cts: engine-place
engine-grt: engine-cts
engine-finish: engine-route
$(addprefix engine-,$(FLOW_STAGES)):
	+@$(call staged,acq_engine,$(@:engine-%=%),$(ENGINE_FLOW) $(@:engine-%=%))

# What would run, and stamps for results that were built before stamps existed, as far as their outputs go.
# Adopt only results known to come from this checkout: every adopted stage counts as up to date.
ADOPT_LEVELS ?= acq_channel acq_engine
.PHONY: stamp-status adopt-stamps
stamp-status:
	@$(STAMP) status acq_channel
	@$(STAMP) status acq_engine
adopt-stamps:
	@$(foreach level,$(ADOPT_LEVELS),$(STAMP) adopt $(level) views &&) true

# The repair and the ECO stamp their results through the stage after them
.PHONY: engine-grt-repair-stamp engine-eco-stamp
engine-route: engine-grt-repair-stamp
engine-grt-repair-stamp: engine-grt-repair
	@$(STAMP) write acq_engine grt-repair
engine-views: engine-eco-stamp
engine-eco-stamp: engine-eco
	@$(STAMP) write acq_engine eco

# Repair after the top's global route, one corner and one sign-off mode a session, before detailed routing,
# and then the antenna diodes at the blocks' pins (boundary_antennas.tcl)
ENGINE_REPAIR_STEPS = design:slow:func setup:slow:func hold:fast:func hold:typ:func hold:slow:func \
  hold:fast:shift hold:typ:shift hold:slow:shift design:slow:func setup:slow:func diodes:slow:func
ENGINE_RESULTS = $(FLOW_RESULTS)/acq_engine/$(FLOW_VARIANT)
.PHONY: engine-grt-repair
engine-grt-repair: engine-grt
	@if [ $(ENGINE_RESULTS)/5_1_grt.odb -nt $(ENGINE_RESULTS)/5_1_grt.repaired ]; then \
	  cp $(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_RESULTS)/5_1_grt_flow.odb; \
	  count=0; \
	  for step in $(ENGINE_REPAIR_STEPS); do \
	    IFS=: read name corner mode <<< "$$step"; \
	    count=$$((count + 1)); \
	    log=5_1_repair_$${count}_$${name}_$${corner}_$${mode}; \
	    REPAIR_STEP=$$name REPAIR_CORNER=$$corner REPAIR_MODE=$$mode $(ENGINE_FLOW) run \
	      RUN_SCRIPT=$(ACQ_FLOW_DIR)/scripts/grt_repair.tcl RUN_LOG_NAME_STEM=$$log || exit 1; \
	    ! grep -q '^\[ERROR\|^Error' $(ACQ_FLOW_DIR)/../build/flow/logs/ihp-sg13g2/acq_engine/$(FLOW_VARIANT)/$$log.log || exit 1; \
	  done; \
	  touch $(ENGINE_RESULTS)/5_1_grt.repaired; \
	fi
engine-route engine-finish: engine-grt-repair

# ECO on the routed top, a round for each corner and mode listed: each round's result becomes
# 6_1_fill.odb, from which the flow writes 6_final and the GDS again
# Setup, hold and slews at the slow corner, hold in func and then shift mode at the fast one, then the slow and
# the fast corner once more. A fast round sees no slow-corner setup: in the clean run of commit 33b04ba its hold
# cell u_results/hold8413 (0.82 ns at the slow corner), on a net shared with a long u_plane_reader path, left
# that path 0.309 ns short at sign-off. The second slow round mended it by a resize and a pin swap, which left
# one u_plane_reader hold path 0.042 ns short at the fast corner, and the last fast round mended that.
ENGINE_ECO_ROUNDS = slow:func fast:func fast:shift slow:func fast:func
ENGINE_ECO_SETUP_MARGIN = 0.05
.PHONY: engine-eco
engine-eco: engine-finish
	@if [ ! -f $(ENGINE_RESULTS)/6_final.eco ] || [ $(ENGINE_RESULTS)/5_route.odb -nt $(ENGINE_RESULTS)/6_final.eco ]; then \
	  count=0; \
	  for round in $(ENGINE_ECO_ROUNDS); do \
	    IFS=: read corner mode <<< "$$round"; \
	    case $$corner in slow) unit=1.12 ;; fast) unit=0.88 ;; *) unit=1.0 ;; esac; \
	    count=$$((count + 1)); \
	    stem=7_eco_$${count}_$${corner}_$${mode}; \
	    cp $(ENGINE_RESULTS)/6_final.odb $(ENGINE_RESULTS)/7_eco_input.odb || exit 1; \
	    EXTRACT_ODB=$(ENGINE_RESULTS)/7_eco_input.odb EXTRACT_SPEF=$(ENGINE_RESULTS)/$$stem.spef \
	      EXTRACT_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
	      EXTRACT_CAPACITANCE_UNIT=$$unit EXTRACT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	      EXTRACT_VERILOG= openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	      -exit $(ACQ_FLOW_DIR)/../tests/scaled_rc/extract.tcl > $(ENGINE_RESULTS)/$${stem}_extract.log 2>&1; \
	    grep -q '^EXTRACT-DONE' $(ENGINE_RESULTS)/$${stem}_extract.log || exit 1; \
	    ECO_INPUT=$(ENGINE_RESULTS)/7_eco_input.odb ECO_CORNER=$$corner ECO_MODE=$$mode ECO_SETUP_MARGIN=$(ENGINE_ECO_SETUP_MARGIN) ECO_SPEF=$(ENGINE_RESULTS)/$$stem.spef \
	      $(ENGINE_FLOW) run RUN_SCRIPT=$(ACQ_FLOW_DIR)/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=$$stem || exit 1; \
	    ! grep -q '^\[ERROR\|^Error' $(ACQ_FLOW_DIR)/../build/flow/logs/ihp-sg13g2/acq_engine/$(FLOW_VARIANT)/$$stem.log || exit 1; \
	    $(ENGINE_FLOW) do-6_report do-gds-merged do-gds || exit 1; \
	  done; \
	  touch $(ENGINE_RESULTS)/6_final.eco; \
	fi

# The top's own views for chip integration, made as the partition's are
engine-views:
	+@$(call staged,acq_engine,views,$(MAKE) --no-print-directory engine-views-run)
engine-views-run:
	$(call write_views,$(ENGINE_FLOW),$(FLOW_RESULTS)/acq_engine/$(FLOW_VARIANT),$(KIT_RCX_RULES),$(FLOW_LOGS)/acq_engine/$(FLOW_VARIANT))

# Floorplan and scan targets on the placed databases
channel-check: channel-place
	CHECK_DESIGN=acq_channel CHECK_ODB=$(FLOW_RESULTS)/acq_channel/$(FLOW_VARIANT)/3_place.odb \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(ACQ_FLOW_DIR)/check_floorplan.tcl

engine-check: engine-place
	CHECK_DESIGN=acq_engine CHECK_ODB=$(FLOW_RESULTS)/acq_engine/$(FLOW_VARIANT)/3_place.odb \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(ACQ_FLOW_DIR)/check_floorplan.tcl

# The same targets on the routed databases, with hold-buffer area and the routing of every net. Utilisation at
# placement comes from the frozen run, which the kit ECO's variant shares.
.PHONY: channel-layout-check engine-layout-check
channel-layout-check:
	CHECK_STAGE=final CHECK_DESIGN=acq_channel CHECK_ODB=$(FLOW_RESULTS)/acq_channel/$(FLOW_VARIANT)/6_final.odb \
	  CHECK_PLACE_ODB=$(FLOW_RESULTS)/acq_channel/base/3_place.odb \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(ACQ_FLOW_DIR)/check_floorplan.tcl

engine-layout-check:
	CHECK_STAGE=final CHECK_DESIGN=acq_engine CHECK_ODB=$(FLOW_RESULTS)/acq_engine/$(FLOW_VARIANT)/6_final.odb \
	  CHECK_PLACE_ODB=$(FLOW_RESULTS)/acq_engine/base/3_place.odb \
	  openroad -no_init -threads $(FLOW_THREADS) -exit $(ACQ_FLOW_DIR)/check_floorplan.tcl

# Late kit update by ECO on the frozen databases
include $(ACQ_FLOW_DIR)/views.mk
include $(ACQ_FLOW_DIR)/eco.mk
include $(ACQ_FLOW_DIR)/fix.mk
