# Nkhotakota-ACQ: build, test and sign-off targets

SHELL := /bin/bash
ORFS := $(FLOW_HOME)
FLOW_THREADS ?= 8

.PHONY: all test test-parts cases model-test unit checks mutant-proofs bench bench-channel bench-engine mutants early \
  early-channel early-engine ci-flow signoff signoff-start signoff-channel signoff-engine signoff-eco-channel \
  signoff-eco-engine release release-channel release-eco-channel release-engine release-eco-engine release-fix-engine signoff-fix-engine handoff \
  clean fix-sources fix-unit

include flow/flow.mk

all: test

# Generated bench cases
cases:
	python3 model/make_cases.py

model-test:
	python3 model/test_model.py

# Unit benches of the RTL units
unit:
	@fail=0; for script in tests/unit/*/run.sh; do \
	  echo "== $$script"; bash $$script | tail -3 | tee build/unit_last.log; \
	  tail -1 build/unit_last.log | grep -q '^PASS' || fail=1; \
	done; exit $$fail

# Revision 1.2 sources: a copy of rtl/, model/, tb/ and the unit benches with the patches of eco/fix applied
FIX_SOURCES := build/fix/src
fix-sources:
	bash eco/fix/apply.sh $(FIX_SOURCES)

fix-unit: fix-sources
	@fail=0; for script in $(FIX_SOURCES)/tests/unit/*/run.sh; do \
	  echo "== $$script"; bash $$script | tail -3 | tee build/fix/unit_last.log; \
	  tail -1 build/fix/unit_last.log | grep -q '^PASS' || fail=1; \
	done; exit $$fail

# Own checks that sign-off does not make
checks:
	bash tests/reset_xcheck/run.sh
	bash tests/latency/run.sh

# Sign-off function checks and coverage, each level in its own output folder
bench: bench-channel bench-engine
bench-channel:
	signoff run signoff/acq_channel.toml --only lock,design,bench,coverage --out build/signoff/ci_acq_channel
bench-engine:
	signoff run signoff/acq_engine.toml --only lock,design,bench,coverage --out build/signoff/ci_acq_engine

# Proofs that the two surviving mutants change no output
mutant-proofs:
	bash tb/equivalence/run.sh

mutants:
	signoff run signoff/acq_engine.toml --only mutants --out build/signoff/ci_mutants_acq_engine

# Partition through global placement, held to the floorplan and scan targets
ci-flow: channel-check

# Constraints of each level before routing, on the placed levels, whose scan chains are stitched
early: early-channel early-engine
early-channel: channel-place
	signoff run signoff/acq_channel.toml --early $(FLOW_RESULTS)/acq_channel/$(FLOW_VARIANT)/3_place.odb \
	  --out build/signoff/early_acq_channel
early-engine: engine-place
	signoff run signoff/acq_engine.toml --early $(FLOW_RESULTS)/acq_engine/$(FLOW_VARIANT)/3_place.odb \
	  --out build/signoff/early_acq_engine

# The parts run side by side, none sharing an output folder with another. The partition's way to its views,
# which the top's synthesis needs, is the longest, so it is named first; it takes FLOW_THREADS cores, and the
# other parts share the rest.
TEST_JOBS ?= 6
test:
	@$(MAKE) --no-print-directory -j$(TEST_JOBS) --keep-going --output-sync=target test-parts

test-parts: early ci-flow mutants bench unit checks model-test mutant-proofs fix-unit antenna-bad-input diode-join-bad-input

# Full sign-off, from a clean checkout: each level to GDS, the command on each level, then the own scripts,
# first on the frozen databases and then on those after the kit ECO.
# Every step runs even after a failure, so that one run reports every miss; the target fails at the end.
# With make -j2 the partition's sign-off runs while the top is built.
signoff: signoff-engine signoff-eco-engine signoff-fix-engine antenna-engine antenna-eco-engine antenna-fix-engine
	@cat build/signoff/summary.log
	@! grep -v '^RELEASE ' build/signoff/summary.log | grep -v -q '^PASS\|^SIGNOFF PASS'

# Release: the command's release bars on each configuration, each after its sign-off run and in a folder of its
# own (make -k -j3 signoff release: -k, so that a failed summary of the sign-off runs stops no release run). The
# tops' runs follow both tops' sign-off runs and each other, since two DRC runs of the top side by side ran out of
# memory; with nothing else left to run they take RELEASE_JOBS cores. Fails unless every release run passes.
release: release-channel release-eco-channel release-engine release-eco-engine release-fix-engine
	@grep '^RELEASE ' build/signoff/summary.log
	@! grep '^RELEASE ' build/signoff/summary.log | grep -v -q '^RELEASE SIGNOFF PASS'
release-channel: signoff-channel
	$(call release_level,acq_channel,$(SIGNOFF_JOBS))
release-eco-channel: signoff-eco-channel
	$(call release_level,acq_channel_eco,$(SIGNOFF_JOBS))
release-engine: signoff-eco-engine
	$(call release_level,acq_engine,$(RELEASE_JOBS))
release-eco-engine: release-engine
	$(call release_level,acq_engine_eco,$(RELEASE_JOBS))
release-fix-engine: release-eco-engine signoff-fix-engine
	$(call release_level,acq_engine_fix,$(RELEASE_JOBS))

signoff-start:
	@mkdir -p build/signoff
	@: > build/signoff/summary.log

signoff-channel: signoff-start channel-views
	$(call signoff_level,acq_channel)
	$(call own_check,layout acq_channel,$(SUBMAKE) channel-layout-check)
	$(call own_check,scan shift acq_channel,bash tests/scan_shift/run.sh acq_channel)
	$(call own_check,scaled RC acq_channel,bash tests/scaled_rc/run.sh --levels acq_channel --variant $(FLOW_VARIANT))
	$(call diode_join,acq_channel,acq_channel,$(FLOW_VARIANT))

signoff-engine: signoff-channel engine-views
	$(call signoff_level,acq_engine)
	$(call own_check,layout acq_engine,$(SUBMAKE) engine-layout-check)
	$(call own_check,floorplan global route acq_engine,bash tests/fp_grt/run.sh)
	$(call own_check,ECO timing acq_engine func slow,bash tests/eco_timing/run.sh acq_engine func slow_1p08V_125C)
	$(call own_check,ECO timing acq_engine shift fast,bash tests/eco_timing/run.sh acq_engine shift fast_1p32V_m40C)
	$(call own_check,scan shift acq_engine,bash tests/scan_shift/run.sh acq_engine)
	$(call own_check,flat timing,bash tests/flat_timing/run.sh)
	$(call own_check,view agreement,bash tests/view_agreement/run.sh --out build/view_agreement/frozen)
	$(call own_check,top views,bash tests/top_views/run.sh --out build/top_views/frozen)
	$(call own_check,clock structure acq_engine,bash tests/clock_structure/run.sh \
	  $(FLOW_RESULTS)/acq_engine/$(FLOW_VARIANT)/4_cts.odb $(FLOW_RESULTS)/acq_channel/$(FLOW_VARIANT) build/clock_structure)
	$(call own_check,scaled RC acq_engine,bash tests/scaled_rc/run.sh --levels acq_engine --variant $(FLOW_VARIANT))
	$(call own_check,reset X-check,bash tests/reset_xcheck/run.sh)
	$(call own_check,latency,bash tests/latency/run.sh)
	$(call diode_join,acq_engine,acq_engine,$(FLOW_VARIANT))

# After the kit ECO (flow/eco.mk), on the databases of the variant eco. The own scripts of a level follow
# its frozen run, because they share output folders with it.
signoff-eco-channel: signoff-channel channel-kit-eco
	$(call signoff_level,acq_channel_eco)
	$(call own_check,layout acq_channel_eco,$(SUBMAKE) channel-layout-check FLOW_VARIANT=eco)
	$(call own_check,scan shift acq_channel_eco,bash tests/scan_shift/run.sh acq_channel \
	  --netlist $(FLOW_RESULTS)/acq_channel/eco/6_final.v)
	$(call own_check,ECO counts acq_channel,grep -q '^ECO-COUNTS PASS' $(FLOW_RESULTS)/acq_channel/eco/eco_counts.txt)
	$(call diode_join,acq_channel_eco,acq_channel,eco)

signoff-eco-engine: signoff-engine signoff-eco-channel engine-kit-eco
	$(call signoff_level,acq_engine_eco)
	$(call own_check,layout acq_engine_eco,$(SUBMAKE) engine-layout-check FLOW_VARIANT=eco)
	$(call own_check,scan shift acq_engine_eco,bash tests/scan_shift/run.sh acq_engine \
	  --netlist $(FLOW_RESULTS)/acq_engine/eco/6_final.v --partition-netlist $(FLOW_RESULTS)/acq_channel/eco/6_final.v)
	$(call own_check,flat timing eco,bash tests/flat_timing/run.sh \
	  --channel build/signoff/acq_channel_eco --engine build/signoff/acq_engine_eco)
	$(call own_check,view agreement eco,bash tests/view_agreement/run.sh --channel build/signoff/acq_channel_eco \
	  --engine build/signoff/acq_engine_eco --views $(FLOW_RESULTS)/acq_channel/eco --out build/view_agreement/eco)
	$(call own_check,top views eco,bash tests/top_views/run.sh --signoff build/signoff/acq_engine_eco \
	  --views $(FLOW_RESULTS)/acq_engine/eco --channel-views $(FLOW_RESULTS)/acq_channel/eco --out build/top_views/eco)
	$(call own_check,ECO counts acq_engine,grep -q '^ECO-COUNTS PASS' $(FLOW_RESULTS)/acq_engine/eco/eco_counts.txt)
	$(call diode_join,acq_engine_eco,acq_engine,eco)

# Revision 1.2 in metal only (flow/fix.mk), on the top's kit-ECO database and the partition's ECO views. The
# reset X-check and the latency check take the patched copies of the RTL files that the patch changes.
FIX_REPLACE = $(patsubst %,--replace $(FIX_SOURCES)/%,$(shell sed -n 's|^+++ b/||p' eco/fix/rtl.patch))
signoff-fix-engine: signoff-eco-engine engine-fix
	$(call signoff_level,acq_engine_fix)
	$(call own_check,layout acq_engine_fix,$(SUBMAKE) engine-layout-check FLOW_VARIANT=fix \
	  CHECK_FIX_COUNTS=$(FLOW_RESULTS)/acq_engine/fix/fix_counts.txt)
	$(call own_check,scan shift acq_engine_fix,bash tests/scan_shift/run.sh acq_engine \
	  --netlist $(FLOW_RESULTS)/acq_engine/fix/6_final.v --partition-netlist $(FLOW_RESULTS)/acq_channel/eco/6_final.v)
	$(call own_check,flat timing fix,bash tests/flat_timing/run.sh \
	  --channel build/signoff/acq_channel_eco --engine build/signoff/acq_engine_fix)
	$(call own_check,view agreement fix,bash tests/view_agreement/run.sh --channel build/signoff/acq_channel_eco \
	  --engine build/signoff/acq_engine_fix --views $(FLOW_RESULTS)/acq_channel/eco --out build/view_agreement/fix)
	$(call own_check,top views fix,bash tests/top_views/run.sh --signoff build/signoff/acq_engine_fix \
	  --views $(FLOW_RESULTS)/acq_engine/fix --channel-views $(FLOW_RESULTS)/acq_channel/eco --out build/top_views/fix)
	$(call own_check,fix unit benches,$(SUBMAKE) fix-unit)
	$(call own_check,reset X-check fix,bash tests/reset_xcheck/run.sh $(FIX_REPLACE))
	$(call own_check,latency fix,bash tests/latency/run.sh $(FIX_REPLACE))
	$(call own_check,fix counts acq_engine,grep -q '^FIX-COUNTS spares_used=[1-9]' $(FLOW_RESULTS)/acq_engine/fix/fix_counts.txt)
	$(call own_check,fix report acq_engine,bash tests/fix_report/run.sh)
	$(call diode_join,acq_engine_fix,acq_engine,fix)

# The kit's antenna deck with a driver or diode counted only from the metal that joins it (tests/antenna_strict),
# on each top GDS that sign-off judges, beside the sign-off runs. The deck works mostly on one core.
ANTENNA_THREADS ?= 2
.PHONY: antenna-engine antenna-eco-engine antenna-fix-engine
antenna-engine: signoff-start engine-views
	$(call antenna_check,acq_engine,$(FLOW_VARIANT))
antenna-eco-engine: signoff-start engine-kit-eco
	$(call antenna_check,acq_engine_eco,eco)
antenna-fix-engine: signoff-start engine-fix
	$(call antenna_check,acq_engine_fix,fix)
# The check on a layout that it must fail (tests/antenna_strict/bad_input.py)
.PHONY: antenna-bad-input
antenna-bad-input:
	@mkdir -p build/antenna_strict/bad_input
	python3 tests/antenna_strict/bad_input.py build/antenna_strict/bad_input/bad.gds
	@bash tests/antenna_strict/run.sh build/antenna_strict/bad_input/bad.gds bad build/antenna_strict/bad_input 2 \
	  > build/antenna_strict/bad_input.log; status=$$?; cat build/antenna_strict/bad_input.log; \
	  [ $$status = 1 ] && grep -q '^ANTENNA-FAIL [0-9]* shapes over a ratio of 220' build/antenna_strict/bad_input.log
# The metal at which each boundary diode joins its gate (tests/diode_join), on a level's final database, and
# the check on two small databases, one of which it must fail
.PHONY: diode-join-bad-input
diode-join-bad-input:
	bash tests/diode_join/bad_input.sh build/diode_join/bad_input
diode_join = @mkdir -p build/diode_join; \
  $(call own_check_line,diode join $(1),bash tests/diode_join/run.sh $(FLOW_RESULTS)/$(2)/$(3)/6_final.odb \
  build/diode_join/$(1) > build/diode_join/$(1).log 2>&1)
antenna_check = @mkdir -p build/antenna_strict; \
  $(call own_check_line,strict antenna $(1),bash tests/antenna_strict/run.sh $(FLOW_RESULTS)/acq_engine/$(2)/6_final.gds \
  acq_engine build/antenna_strict/$(1) $(ANTENNA_THREADS) > build/antenna_strict/$(1).log 2>&1)

# The layout checks run as a make of their own, which make -n leaves out
SUBMAKE = $(MAKE) --no-print-directory
own_check = @$(own_check_line)
own_check_line = if $(2); then echo "PASS  $(1)" >> build/signoff/summary.log; \
  else echo "FAIL  $(1)" >> build/signoff/summary.log; fi
# Each run takes SIGNOFF_JOBS cores, so that two runs and a flow step fit the machine side by side, and writes
# its figures to runs/signoff.csv
SIGNOFF_JOBS ?= 4
signoff_level = @signoff run -j $(SIGNOFF_JOBS) --record signoff/$(1).toml > build/signoff/$(1).log 2>&1; \
  echo "$$(tail -1 build/signoff/$(1).log)  $(1)" >> build/signoff/summary.log
RELEASE_JOBS ?= 12
release_level = @signoff run -j $(2) --release signoff/$(1).toml --out build/signoff/release_$(1) \
  > build/signoff/release_$(1).log 2>&1; echo "RELEASE $$(tail -1 build/signoff/release_$(1).log)  $(1)" >> build/signoff/summary.log

# Hand-off views of both levels, frozen and after the kit ECO, and of the top with revision 1.2, copied from the
# results that sign-off judged.
# No flow target runs here, and a missing file stops it.
HANDOFF = build/handoff
HANDOFF_RESULTS = $(abspath $(FLOW_RESULTS))
handoff:
	@rm -rf $(HANDOFF)/frozen $(HANDOFF)/eco $(HANDOFF)/fix $(HANDOFF)/logs
	$(call handoff_level,frozen,base,acq_channel,acq_channel)
	$(call handoff_level,frozen,base,acq_engine,acq_engine)
	$(call handoff_level,eco,eco,acq_channel,acq_channel_eco)
	$(call handoff_level,eco,eco,acq_engine,acq_engine_eco)
	$(call handoff_level,fix,fix,acq_engine,acq_engine_fix,eco)
	@ls -l $(HANDOFF)/frozen/* $(HANDOFF)/eco/* $(HANDOFF)/fix/*

handoff_need = [ -f "$(1)" ] || { echo "handoff: $(1) is missing"; exit 1; }
handoff_copy = { $(call handoff_need,$(1)) && cp "$(1)" $(2); }

# $(call handoff_level,SET,VARIANT,LEVEL,SIGNOFF[,PARTITION_VARIANT]): GDS, LEF, netlist, Liberty and the
# sign-off run's SPEF by corner, SDC by mode, and for the ECO its counts. The GDS must be the one that the
# sign-off run judged. The fix's top sits on the partition's ECO views, which PARTITION_VARIANT names.
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)/$(3)
	@$(call handoff_copy,$(HANDOFF_RESULTS)/$(3)/$(2)/6_final.gds,$(HANDOFF)/$(1)/$(3)/$(3).gds)
	@$(call handoff_need,build/signoff/$(4)/report.json) && \
	  grep -q $$(sha256sum $(HANDOFF)/$(1)/$(3)/$(3).gds | cut -c1-64) build/signoff/$(4)/report.json || \
	  { echo "handoff: $(HANDOFF_RESULTS)/$(3)/$(2)/6_final.gds is not the GDS that build/signoff/$(4) judged"; exit 1; }
	@$(call handoff_copy,$(HANDOFF_RESULTS)/$(3)/$(2)/$(3).lef,$(HANDOFF)/$(1)/$(3)/)
	@$(call handoff_copy,$(HANDOFF_RESULTS)/$(3)/$(2)/6_final.v,$(HANDOFF)/$(1)/$(3)/$(3).v)
	@$(foreach corner,slow typ fast,$(call handoff_copy,$(HANDOFF_RESULTS)/$(3)/$(2)/$(3)_$(corner).lib,$(HANDOFF)/$(1)/$(3)/) && ) true
	@$(foreach corner,slow typ fast,$(call handoff_copy,$(or $(wildcard build/signoff/$(4)/parasitics/$(corner)_*.spef),build/signoff/$(4)/parasitics/$(corner)_*.spef),$(HANDOFF)/$(1)/$(3)/$(3)_$(corner).spef) && ) true
	@python3 constraints/standalone_sdc.py --level $(3) --variant $(2) --spef-dir build/signoff/$(4)/parasitics \
	  $(if $(5),--channel-variant $(5)) --out $(HANDOFF)/$(1)/$(3) --logs $(HANDOFF)/logs/$(1)
	$(if $(filter eco,$(1)),@$(call handoff_copy,$(HANDOFF_RESULTS)/$(3)/$(2)/eco_counts.txt,$(HANDOFF)/$(1)/$(3)/))
	$(if $(filter fix,$(1)),@$(call handoff_copy,$(HANDOFF_RESULTS)/$(3)/$(2)/fix_counts.txt,$(HANDOFF)/$(1)/$(3)/))
endef

clean:
	rm -rf build/flow build/signoff
