# Nkhotakota-ACQ: build, test and sign-off targets

SHELL := /bin/bash
ORFS := $(FLOW_HOME)
FLOW_THREADS ?= 8
LEVELS := acq_channel acq_engine

.PHONY: all test cases model-test unit checks bench mutants early ci-flow signoff clean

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

# Own checks that sign-off does not make
checks:
	bash tests/reset_xcheck/run.sh
	bash tests/latency/run.sh

# Sign-off function checks, each level in its own output folder
bench:
	signoff run signoff/acq_channel.toml --only lock,design,bench --out build/signoff/ci_acq_channel
	signoff run signoff/acq_engine.toml --only lock,design,bench --out build/signoff/ci_acq_engine

mutants:
	signoff run signoff/acq_engine.toml --only mutants --out build/signoff/ci_mutants_acq_engine

# Partition through global placement, held to the floorplan and scan targets
ci-flow: channel-check

# Constraints of each level before routing: the placed partition, the synthesised top
early: channel-place engine-synth
	signoff run signoff/acq_channel.toml --early $(FLOW_RESULTS)/acq_channel/$(FLOW_VARIANT)/3_place.odb \
	  --out build/signoff/early_acq_channel
	signoff run signoff/acq_engine.toml --early $(FLOW_RESULTS)/acq_engine/$(FLOW_VARIANT)/1_2_yosys.v \
	  --out build/signoff/early_acq_engine

test: model-test unit checks bench mutants ci-flow early

clean:
	rm -rf build/flow build/signoff
