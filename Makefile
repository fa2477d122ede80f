# bilimbi_gtc build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/backend.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: help model cases cases-check probe-short-grants signoff-function ci signoff

help:
	@echo "make model          self-checks of the reference model"
	@echo "make cases          write every test case again from the model"
	@echo "make cases-check    fail when the committed cases differ from the model's"
	@echo "make sim            every testbench run in the simulator"
	@echo "make probe-short-grants  the workload with a run of short grants (PROBE_COUNT, PROBE_ARGS)"
	@echo "make flow-ci        synthesis, floorplan, scan, grid, placement, equivalence and early checks"
	@echo "make ci             what continuous integration runs"
	@echo "make signoff        every result from the RTL to GDS and views, the whole sign-off and the own checks"

# Reference model and cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Fail on a changed case file and on one the generator wrote anew
cases-check: cases
	@changes=$$(git status --porcelain -- tests/cases); \
	if [ -n "$$changes" ]; then echo "$$changes"; echo "cases differ from model/gen_cases.py"; exit 1; fi

# Workload with a run of short grants
# PROBE_ARGS passes the run's other options (--length, --place, --fec, --odd,
# --lean, --bare, --over-map-limit). A run that keeps the map within
# 2 x NUM_TCONT grants of ours must pass. Runs over that limit show where the
# staging read side falls behind, so they may fail and stay out of ci.
PROBE_COUNT ?= 2
PROBE_ARGS ?=

probe-short-grants:
	python3 model/probe_short_grants.py --count $(PROBE_COUNT) $(PROBE_ARGS)
	$(MAKE) --no-print-directory sim-workload \
	  SIM_ARGS=+case_dir=$$(python3 model/probe_short_grants.py --count $(PROBE_COUNT) $(PROBE_ARGS) --where)

# Function checks of the sign-off command
# Coverage joins at RTL freeze and mutants once the testbench passes.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

ci: model cases-check signoff-function flow-ci

# Whole sign-off
# Both the sign-off command and the own checks run to the end even when one of them
# misses, so that one run lists every open item; the target fails if either failed.
signoff: flow-ci flow-gds flow-views
	@status=0; \
	$(MAKE) --no-print-directory flow-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def \
	  CLOCK_SPEF=$(FLOW_DIR)/$(FINAL_STAGE).spef UTILIZATION_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def || status=1; \
	exit $$status
