# bilimbi_gtc build

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/flow.mk
include tools/sim.mk
include tools/checks.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: help model cases cases-check signoff-function ci

help:
	@echo "make model          self-checks of the reference model"
	@echo "make cases          write every test case again from the model"
	@echo "make cases-check    fail when the committed cases differ from the model's"
	@echo "make sim            every testbench run in the simulator"
	@echo "make flow-ci        synthesis, floorplan, scan, grid, placement, equivalence and early checks"
	@echo "make ci             what continuous integration runs"

# Reference model and cases
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases

# Function checks of the sign-off command
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function

ci: model cases-check signoff-function flow-ci
