# bilimbi_gtc build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/backend.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: help model cases cases-check probe-short-grants sim-hurry sim-held-runs sim-cut-stage signoff-function ci signoff timing-summary

help:
	@echo "make model          self-checks of the reference model"
	@echo "make cases          write every test case again from the model"
	@echo "make cases-check    fail when the committed cases differ from the model's"
	@echo "make sim            every testbench run in the simulator"
	@echo "make probe-short-grants  the workload with a run of short grants (PROBE_COUNT, PROBE_ARGS)"
	@echo "make sim-hurry      the hurry case, outside the sign-off's twelve runs"
	@echo "make sim-held-runs  the held_runs case, and held_runs_nt32 on the block built with 32 T-CONTs"
	@echo "make sim-cut-stage  the cut_stage case, written again for the cut that the run shows"
	@echo "make sim-cut_grant  the cut_grant case, a line reset that cuts a started grant"
	@echo "make flow-ci        synthesis, floorplan, scan, grid, placement, equivalence and early checks"
	@echo "make ci             what continuous integration runs"
	@echo "make signoff        every result from the RTL to GDS and views, the whole sign-off and the own checks"
	@echo "make views          hand-off views copied into views/ for commit"
	@echo "make timing-summary runs/timing_summary.rst and doc/timing_risks.rst from the whole sign-off's layout"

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

# Headers of far grants, outside the sign-off's twelve runs
sim-hurry:
	$(MAKE) --no-print-directory sim-fragment SIM_ARGS=+case=hurry

# Short grants behind a held grant, outside the sign-off's twelve runs
# held_runs_nt32 runs on the bench built with 32 T-CONTs, like workload_nt32.
sim-held-runs:
	$(MAKE) --no-print-directory sim-fragment SIM_ARGS=+case=held_runs
	$(MAKE) --no-print-directory sim-workload_nt32 SIM_WIDE_ARGS="+test=workload +case=held_runs_nt32 +period_ns=$(RX_PERIOD_NS)"

# Grant cut where a data byte is missing from the staging FIFO
# The writer's speed sets where the cut falls. When the run shows the cut
# elsewhere than the case, the case is written again for that cut into
# build/cut_stage, and that run must pass.
STAGE_CUT_DIR ?= build/cut_stage

sim-cut-stage:
	@$(MAKE) --no-print-directory sim-fragment SIM_ARGS=+case=cut_stage || { \
	  python3 model/gen_cases.py --out $(STAGE_CUT_DIR) --stage-cut-from $(call sim_log,fragment) cut_stage && \
	  $(MAKE) --no-print-directory sim-fragment SIM_ARGS="+case=cut_stage +case_dir=$(STAGE_CUT_DIR)/cut_stage"; }

ci: model cases-check sim-hurry sim-held-runs sim-cut-stage sim-cut_grant signoff-function flow-ci

# Whole sign-off
# Both the sign-off command and the own checks run to the end even when one of them
# misses, so that one run lists every open item; the target fails if either failed.
signoff: flow-ci flow-gds flow-views
	@status=0; \
	$(MAKE) --no-print-directory flow-signoff || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def \
	  CLOCK_SPEF=$(FLOW_DIR)/$(FINAL_STAGE).spef UTILIZATION_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def || status=1; \
	exit $$status

# Timing summary and risk page
# Each mode and corner gets a timer session of its own, because generated-clock
# latencies mix corners when several are loaded. The func sessions run a second time
# with the sign-off's cell views, to show where the figures differ from sign-off.
TIMING_DIR ?= build/timing
TIMING_THREADS ?= 2
TIMING_DEF ?= $(FLOW_DIR)/$(FINAL_STAGE).def
TIMING_SIGNOFF ?= $(SIGNOFF_FULL_OUT)
TIMING_SPEF_slow ?= $(TIMING_SIGNOFF)/parasitics/slow_1p08V_125C.spef
TIMING_SPEF_typical ?= $(TIMING_SIGNOFF)/parasitics/typ_1p20V_25C.spef
TIMING_SPEF_fast ?= $(TIMING_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
TIMING_SIGNOFF_VIEWS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

timing-summary:
	$(call check_input,$(TIMING_DEF),timing-summary)
	@mkdir -p $(TIMING_DIR)/compare
	@set -o pipefail; for run in func/slow func/typical func/fast shift/slow shift/typical shift/fast \
	    compare/func/slow compare/func/typical compare/func/fast; do \
	  corner=$${run##*/}; mode=$${run%/*}; mode=$${mode#compare/}; folder=$(TIMING_DIR); views=; \
	  case $$run in compare/*) folder=$(TIMING_DIR)/compare; views=$(TIMING_SIGNOFF_VIEWS);; esac; \
	  case $$corner in slow) spef=$(TIMING_SPEF_slow);; typical) spef=$(TIMING_SPEF_typical);; fast) spef=$(TIMING_SPEF_fast);; esac; \
	  echo "timing-summary: $$run"; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DEF=$(TIMING_DEF) TIMING_SPEF=$$spef \
	    TIMING_FACTS=$$folder/$${mode}_$$corner.tsv TIMING_CELL_LIB_DIR=$$views \
	    openroad -exit -no_splash -threads $(TIMING_THREADS) scripts/timing_summary.tcl > $$folder/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 5 $$folder/$${mode}_$$corner.log; echo "timing-summary: the $$run session failed"; exit 1; }; \
	done
	@python3 scripts/timing_summary.py --facts $(TIMING_DIR) --compare $(TIMING_DIR)/compare --layout $(TIMING_DEF) \
	  --spef slow=$(TIMING_SPEF_slow) typical=$(TIMING_SPEF_typical) fast=$(TIMING_SPEF_fast) \
	  --signoff $(TIMING_SIGNOFF) --summary runs/timing_summary.rst --risks doc/timing_risks.rst
