# Kit update by ECO on the frozen routed databases, for flow/flow.mk to include.
# make channel-kit-eco FLOW_THREADS=4, then make engine-kit-eco. Results go to the variant eco.

KIT_UPDATE = $(ACQ_FLOW_DIR)/../build/kit_update
KIT_ECO_WORK = $(if $(WORK_HOME),$(abspath $(WORK_HOME)),$(ACQ_FLOW_DIR)/../build/flow)
KIT_ECO_RESULTS = $(KIT_ECO_WORK)/results/ihp-sg13g2

# The flow in the variant eco with the updated kit: the router's layer RC and the extraction rules of the
# final report, from which the final SPEF and the timing views come. One ORFS step at a time: under make -j the
# final report and the GDS merge of one call ran side by side, and the merge found no DEF.
KIT_ECO_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_THREADS=$(FLOW_THREADS) FLOW_VARIANT=eco \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE)/layer_rc.tcl RCX_RULES=$(KIT_UPDATE)/IHP_rcx_patterns.rules

# Rounds as corner:mode, each in a session of its own on parasitics extracted from the previous round's routing
CHANNEL_KIT_ECO_ROUNDS = slow:func fast:func fast:shift slow:func
# The top ends with a fast round: in the clean run of commit 33b04ba its last slow round left one scan data input
# in u_results/u_peaks 0.058 ns short of hold at the fast corner, in both modes, which that round cannot see
ENGINE_KIT_ECO_ROUNDS = slow:func fast:func fast:shift slow:shift fast:func

# Hold margin in ns, and the share of each slew and load limit kept spare, in percent; then the passes of
# buffers at the pins that are still short of hold on the extraction after the repair, and the setup slack in
# ns below which such a pin is left (flow/scripts/kit_eco.tcl)
CHANNEL_KIT_ECO_MARGINS = KIT_ECO_HOLD_MARGIN=0.05 KIT_ECO_LOAD_MARGIN=5 KIT_ECO_HOLD_PASSES=6 KIT_ECO_HOLD_SETUP_GUARD=0.3
ENGINE_KIT_ECO_MARGINS = KIT_ECO_HOLD_MARGIN=0.05 KIT_ECO_LOAD_MARGIN=5 KIT_ECO_HOLD_PASSES=6 KIT_ECO_HOLD_SETUP_GUARD=0.3

.PHONY: kit-update channel-kit-eco engine-kit-eco channel-kit-eco-run engine-kit-eco-run
kit-update:
	python3 $(ACQ_FLOW_DIR)/../eco/kit_update.py $(KIT_UPDATE)

# $(call kit_eco,LEVEL,ROUNDS,MARGINS): the frozen database of the variant base into the variant eco, one
# extraction and one ECO round for each entry of ROUNDS, then the flow's final report and GDS, and the counts.
# A count that could not be made stops here. Its verdict, PASS or FAIL, is left in eco_counts.txt for the
# sign-off summary, so that the other checks of the ECO database still run.
define kit_eco
	@set -e; \
	frozen=$(KIT_ECO_RESULTS)/$(1)/base; \
	results=$(KIT_ECO_RESULTS)/$(1)/eco; \
	logs=$(KIT_ECO_WORK)/logs/ihp-sg13g2/$(1)/eco; \
	rm -rf $$results $$logs; \
	mkdir -p $$results $$logs; \
	cp $$frozen/6_final.odb $$results/7_kit_eco_0.odb; \
	cp $$frozen/6_final.sdc $$frozen/6_1_fill.sdc $$results/; \
	count=0; \
	for round in $(2); do \
	  IFS=: read corner mode <<< "$$round"; \
	  case $$corner in slow) unit=1.12 ;; fast) unit=0.88 ;; *) unit=1.0 ;; esac; \
	  input=$$results/7_kit_eco_$$count.odb; \
	  count=$$((count + 1)); \
	  stem=7_kit_eco_$${count}_$${corner}_$${mode}; \
	  EXTRACT_ODB=$$input EXTRACT_SPEF=$$results/$$stem.spef EXTRACT_RULES=$(KIT_UPDATE)/IHP_rcx_patterns.rules \
	    EXTRACT_CAPACITANCE_UNIT=$$unit EXTRACT_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    EXTRACT_VERILOG= openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	    -exit $(ACQ_FLOW_DIR)/../tests/scaled_rc/extract.tcl > $$logs/$${stem}_extract.log 2>&1 || true; \
	  grep -q '^EXTRACT-DONE' $$logs/$${stem}_extract.log || { echo "kit ECO: extraction failed, see $$logs/$${stem}_extract.log"; exit 1; }; \
	  KIT_ECO_INPUT=$$input KIT_ECO_CORNER=$$corner KIT_ECO_SPEF=$$results/$$stem.spef \
	    KIT_ECO_SDC=$(ACQ_FLOW_DIR)/../constraints/$(1)_$$mode.sdc KIT_UPDATE=$(KIT_UPDATE) $(3) \
	    $(KIT_ECO_FLOW) DESIGN_CONFIG=$(ACQ_FLOW_DIR)/$(1)/config.mk run \
	    RUN_SCRIPT=$(ACQ_FLOW_DIR)/scripts/kit_eco.tcl RUN_LOG_NAME_STEM=$$stem; \
	  grep -q '^KIT-ECO done' $$logs/$$stem.log && ! grep -q '^\[ERROR\|^Error' $$logs/$$stem.log || \
	    { echo "kit ECO: round $$stem failed, see $$logs/$$stem.log"; exit 1; }; \
	  cp $$results/6_1_fill.odb $$results/7_kit_eco_$$count.odb; \
	done; \
	$(KIT_ECO_FLOW) DESIGN_CONFIG=$(ACQ_FLOW_DIR)/$(1)/config.mk do-6_report do-gds; \
	python3 $(ACQ_FLOW_DIR)/../eco/eco_counts.py --frozen $$frozen/6_final.odb --eco $$results/6_final.odb \
	  --banned $(KIT_UPDATE)/banned_cells.txt --list $$results/eco_changes.txt | tee $$results/eco_counts.txt; \
	grep -q '^ECO-COUNTS \(PASS\|FAIL\) level=' $$results/eco_counts.txt
endef

# Each level's ECO runs again only when its stamp says that its inputs changed
channel-kit-eco: channel-views kit-update
	+@$(call staged,acq_channel,kit-eco,$(MAKE) --no-print-directory channel-kit-eco-run)
engine-kit-eco: engine-views channel-kit-eco kit-update
	+@$(call staged,acq_engine,kit-eco,$(MAKE) --no-print-directory engine-kit-eco-run)

# Partition, then its timing views as channel-views makes them, on the updated rules
channel-kit-eco-run:
	$(call kit_eco,acq_channel,$(CHANNEL_KIT_ECO_ROUNDS),$(CHANNEL_KIT_ECO_MARGINS))
	$(call write_views,$(KIT_ECO_FLOW) DESIGN_CONFIG=$(ACQ_FLOW_DIR)/acq_channel/config.mk,$(KIT_ECO_RESULTS)/acq_channel/eco,$(KIT_UPDATE)/IHP_rcx_patterns.rules,$(KIT_ECO_WORK)/logs/ihp-sg13g2/acq_channel/eco)

# Top, on the partition's views of the variant eco, which its configuration takes from FLOW_VARIANT
engine-kit-eco-run:
	$(call kit_eco,acq_engine,$(ENGINE_KIT_ECO_ROUNDS),$(ENGINE_KIT_ECO_MARGINS))
	$(call write_views,$(KIT_ECO_FLOW) DESIGN_CONFIG=$(ACQ_FLOW_DIR)/acq_engine/config.mk,$(KIT_ECO_RESULTS)/acq_engine/eco,$(KIT_UPDATE)/IHP_rcx_patterns.rules,$(KIT_ECO_WORK)/logs/ihp-sg13g2/acq_engine/eco)
