# Functional ECO of release 1.1 on the routed layout of release 1.0

ECO_DIR ?= build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_HASH_DIR := $(ECO_DIR)/hash
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile tools flow constraints rtl tb tests model scripts design.json
ECO_CONFIG ?= signoff/bilimbi_gtc_eco1.toml
ECO_THREADS ?= 8
ECO_SIGNOFF_OUT ?= build/signoff/eco1
ECO_FINAL ?= $(ECO_DIR)/flow/final
ECO_ROOT := $(CURDIR)

# Release 1.0's routed layout, the ECO's start
ECO_START_DEF ?= $(FLOW_DIR)/11_eco.def
ECO_START_SHA256 := c5d41c946a275e555ddeb2eeea22d2da4be17234197a137551030b715125d833

.PHONY: eco-source eco-synth eco-start eco-function eco-own-checks

# Content stamp of every input of the copy
$(ECO_HASH_DIR)/source.sha256: FORCE
	@mkdir -p $(@D)
	@{ git ls-files -s -- $(ECO_COPIED) | sort; sha256sum $(ECO_PATCHES) eco/design_json.py; } \
	  | sha256sum | cmp -s - $@ || { git ls-files -s -- $(ECO_COPIED) | sort; sha256sum $(ECO_PATCHES) eco/design_json.py; } \
	  | sha256sum > $@

# Patched copy of the sources
# The copy takes the committed files of release 1.0, applies the patches in name order,
# writes its test cases again from its own model, and gets a design description whose
# paths count from the project root.
$(ECO_DIR)/design.json: $(ECO_HASH_DIR)/source.sha256
	@echo "eco: copying the sources and applying $(notdir $(ECO_PATCHES))"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@git archive HEAD $(ECO_COPIED) | tar -x -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@cd $(ECO_SRC) && python3 model/gen_cases.py > ../cases.log 2>&1 || { tail -n 20 ../cases.log; echo "eco: the cases were not written"; exit 1; }
	@python3 eco/design_json.py $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

eco-source: $(ECO_DIR)/design.json

# Synthesis of the patched RTL, with release 1.0's script and constraints
$(ECO_SYNTH_DIR)/bilimbi_gtc.v: $(ECO_DIR)/design.json $(call hashed,$(FUNC_SDC) tools/synth.tcl)
	@echo "eco: synthesis of the patched RTL"
	@rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)/rtl
	@cp $(ECO_SRC)/rtl/*.sv $(ECO_SYNTH_DIR)/rtl/
	@ls $(ECO_SYNTH_DIR)/rtl/*.sv > $(ECO_SYNTH_DIR)/snapshot.f
	@gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(FUNC_SDC) $(ECO_SYNTH_DIR)/snapshot.f \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1; status=$$?; grep -E 'FLOW-040|SDC-00[0-9]|Error' $(ECO_SYNTH_DIR)/synth.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@grep -E 'Chip area|Design area' $(ECO_SYNTH_DIR)/area.rpt || true

eco-synth: $(ECO_SYNTH_DIR)/bilimbi_gtc.v

# Start database, checked against the layout that release 1.0's records name
eco-start: $(FLOW_DIR)/$(FINAL_STAGE).odb
	@echo "$(ECO_START_SHA256)  $(ECO_START_DEF)" | sha256sum --check --quiet \
	  || { echo "eco: $(ECO_START_DEF) is not release 1.0's routed layout"; exit 1; }
	@echo "eco: $(ECO_START_DEF) is release 1.0's routed layout (SHA-256 $(shell echo $(ECO_START_SHA256) | cut -c1-16))"

# Function checks of the sign-off command on the patched design
eco-function: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(ECO_SIGNOFF_OUT)/function

# Own checks on the ECO's layout
# They run in the patched copy, so that its patched check scripts judge the ECO's
# netlists, DEF and parasitics. The drop check takes the activity of the ECO's
# whole sign-off run.
eco-own-checks: $(ECO_DIR)/design.json
	@$(MAKE) -C $(ECO_SRC) --no-print-directory own-checks CHECK_DIR=$(ECO_ROOT)/$(ECO_DIR)/checks \
	  SCAN_NETLIST=$(ECO_ROOT)/$(ECO_FINAL).v SCAN_CLOCK_NETLIST=$(ECO_ROOT)/$(ECO_FINAL).v \
	  PORT_NETLIST=$(ECO_ROOT)/$(ECO_FINAL).v LATENCY_NETLIST=$(ECO_ROOT)/$(ECO_FINAL).v \
	  XPROP_NETLIST=$(ECO_ROOT)/$(ECO_SYNTH_DIR)/bilimbi_gtc.v \
	  CLOCK_DEF=$(ECO_ROOT)/$(ECO_FINAL).def CLOCK_SPEF=$(ECO_ROOT)/$(ECO_FINAL).spef \
	  UTILIZATION_DEF=$(ECO_ROOT)/$(ECO_FINAL).def IR_DEF=$(ECO_ROOT)/$(ECO_FINAL).def IR_SPEF=$(ECO_ROOT)/$(ECO_FINAL).spef \
	  IR_ACTIVITY=$(ECO_ROOT)/$(ECO_SIGNOFF_OUT)/full/activity/activity.tcl

# Hand-off views of the ECO's layout
# Release 1.0's view rules run on the ECO's final stage, with none of their scripts
# patched. The inner make takes the final stage as made, since the ECO's own rules
# would read other folders under its flow folder. The title names the last commit that
# changed a layout input of the ECO or of release 1.0, so a change of the ECO's tests,
# check scripts or the tools notes leaves it as it is.
ECO_INPUTS := eco/rtl.patch eco/cones.py eco/common.tcl eco/patch.tcl eco/rounds.tcl tools/eco.mk tools/eco_layout.mk \
  $(LAYOUT_INPUTS)
ECO_VIEW_COMMIT = $(shell git log -1 --format=%H -- $(ECO_INPUTS) ':(exclude)tools/README.rst' 2>/dev/null | cut -c1-12)
ECO_VIEW_CHANGES = $(shell git diff --quiet HEAD -- $(ECO_INPUTS) ':(exclude)tools/README.rst' 2>/dev/null \
  || echo ' with local changes')
ECO_VIEW_ORIGIN = the ECO layout of commit $(ECO_VIEW_COMMIT)$(ECO_VIEW_CHANGES) on the routed layout of release 1.0, \
  the last commit that changed its inputs ($(ECO_INPUTS))
ECO_VIEWS_COMMITTED ?= views/eco1
ECO_VIEW_ARGS = FLOW_DIR=$(patsubst %/,%,$(dir $(ECO_FINAL))) FINAL_STAGE=$(notdir $(ECO_FINAL)) \
  VIEW_COMMIT=$(ECO_VIEW_COMMIT) VIEW_ORIGIN='$(ECO_VIEW_ORIGIN)'

.PHONY: eco-views eco-flow-views eco-signoff-run eco-timing-summary

eco-flow-views: $(ECO_FINAL).odb
	@test -n "$(ECO_VIEW_COMMIT)" || { echo "eco: no commit found for the ECO's inputs"; exit 1; }
	@$(MAKE) --no-print-directory flow-views $(ECO_VIEW_ARGS) -o $(ECO_FINAL).odb

eco-views: eco-flow-views
	@$(MAKE) --no-print-directory views $(ECO_VIEW_ARGS) COMMITTED_VIEWS_DIR=$(ECO_VIEWS_COMMITTED) -o $(ECO_FINAL).odb

# Whole sign-off of the ECO's layout
eco-signoff-run: $(ECO_FINAL).gds $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT)/full $(SIGNOFF_FLAGS)

# Timing summary and risk page of the ECO's layout, from its whole sign-off
eco-timing-summary:
	@$(MAKE) --no-print-directory timing-summary TIMING_DIR=$(ECO_DIR)/timing TIMING_DEF=$(ECO_FINAL).def \
	  TIMING_SIGNOFF=$(ECO_SIGNOFF_OUT)/full
