# Layout of the functional ECO of release 1.1 in laypnr
# It starts from release 1.0's routed database, which tools/eco.mk checks, and takes
# the patched netlist that eco-synth writes.

ECO_FLOW_DIR ?= $(ECO_DIR)/flow
ECO_LAYOUT_THREADS ?= 8
ECO_NETLIST ?= $(ECO_SYNTH_DIR)/bilimbi_gtc.v
ECO_RELEASE_NETLIST ?= $(SYNTH_DIR)/bilimbi_gtc.v
ECO_START_STAGE := $(FLOW_DIR)/$(FINAL_STAGE)
ECO_LAYOUT_HASH_DIR := $(ECO_FLOW_DIR)/hash
ECO_LAYOUT_COMMON := eco/common.tcl flow/settings.tcl flow/load.tcl flow/sram_ports.tcl tools/stage.tcl \
  $(FUNC_SDC) $(SHIFT_SDC)
eco_hashed = $(patsubst %,$(ECO_LAYOUT_HASH_DIR)/%.sha256,$(1))
ECO_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_CELL_LEFS := $(ECO_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(ECO_KIT)/sg13g2_sram/lef/$(master).lef)

.PHONY: ECO_LAYOUT_FORCE eco-edits eco-patch eco-rounds eco-gds eco-figures eco-layout

# Content stamps of the ECO's scripts
ECO_LAYOUT_FORCE:
$(ECO_LAYOUT_HASH_DIR)/%.sha256: ECO_LAYOUT_FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@

# ECO stage in laypnr
# $(1) names the script in eco/, $(2) the stage it writes, $(3) the stage it reads
# and $(4) is 1 for the last round. The stage wrapper sources flow/NAME.tcl, so the
# script is named from there. Each stage pins its thread count, writes a run record
# and ends with the router's checks.
ECO_CHECKS := placement power_grid clocked timed routed route_violations antennas
ECO_ALLOW := --allow STA-1556 --allow STA-9738 --allow DRT-9890
define eco_layout_stage
	@echo "eco layout: $(2)"
	@mkdir -p $(ECO_FLOW_DIR)
	@FLOW_STAGE=../eco/$(1) FLOW_CHECKS="$(ECO_CHECKS)" RESULTS_DIR=$(ECO_FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
	  NUM_CORES=$(ECO_LAYOUT_THREADS) ECO_TARGET=$(2) ECO_SOURCE=$(3) ECO_LAST=$(4) ECO_START=$(ECO_START_STAGE) \
	  ECO_EDITS=$(ECO_FLOW_DIR)/edits.tcl \
	  laypnr -exit -no_splash -threads $(ECO_LAYOUT_THREADS) --no-guess $(ECO_ALLOW) \
	  --run-record $(ECO_FLOW_DIR)/$(2).run.json -log $(ECO_FLOW_DIR)/$(2).log tools/stage.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(eco|slack)|ERROR|Error|The run ends' $(ECO_FLOW_DIR)/$(2).log; exit $$status
	@sed -i 's/+ VIARULE viaTop1Array /+ VIARULE viagen56 /' $(ECO_FLOW_DIR)/$(2).def
endef

# Edit list from the two synthesized netlists and the routed one
$(ECO_FLOW_DIR)/edits.tcl: $(ECO_NETLIST) $(ECO_RELEASE_NETLIST) $(ECO_START_STAGE).odb $(call eco_hashed,eco/cones.py)
	@echo "eco layout: edits from $(ECO_NETLIST)"
	@mkdir -p $(@D)
	@python3 eco/cones.py --old $(ECO_RELEASE_NETLIST) --new $(ECO_NETLIST) --routed $(ECO_START_STAGE).v \
	  --liberty $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --lef ,$(ECO_CELL_LEFS)) \
	  --summary $(ECO_FLOW_DIR)/cones.txt --out $@.partial > $(ECO_FLOW_DIR)/cones.log 2>&1; status=$$?; \
	  cat $(ECO_FLOW_DIR)/cones.log; test $$status -eq 0 && mv $@.partial $@

eco-edits: $(ECO_FLOW_DIR)/edits.tcl

# Patch, scan, spares and the route of the changed nets
$(ECO_FLOW_DIR)/1_patch.odb: $(ECO_FLOW_DIR)/edits.tcl $(ECO_START_STAGE).odb \
  $(call eco_hashed,eco/patch.tcl $(ECO_LAYOUT_COMMON))
	@echo "$(ECO_START_SHA256)  $(ECO_START_DEF)" | sha256sum --check --quiet \
	  || { echo "eco layout: $(ECO_START_DEF) is not release 1.0's routed layout"; exit 1; }
	$(call eco_layout_stage,patch,1_patch)

eco-patch: $(ECO_FLOW_DIR)/1_patch.odb

# Rounds of hold, setup and clock checks on extracted wires
# A round that finds nothing to mend keeps the layout and its parasitics as they are.
$(ECO_FLOW_DIR)/2_round.odb: $(ECO_FLOW_DIR)/1_patch.odb $(call eco_hashed,eco/rounds.tcl $(ECO_LAYOUT_COMMON))
	$(call eco_layout_stage,rounds,2_round,1_patch)

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/2_round.odb $(call eco_hashed,eco/rounds.tcl $(ECO_LAYOUT_COMMON))
	$(call eco_layout_stage,rounds,final,2_round,1)

eco-rounds: $(ECO_FLOW_DIR)/final.odb

# GDS merge, as for the release
$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb scripts/def2gds.py
	@echo "eco layout: gds from $(ECO_FLOW_DIR)/final.def"
	@$(PYTHON_EXE) scripts/def2gds.py --def $(ECO_FLOW_DIR)/final.def $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --allow-empty 'RM_IHPSG13_\dP_BITKIT_.*' --out $@

eco-gds: $(ECO_FLOW_DIR)/final.gds

# Figures of the ECO against the start
$(ECO_FLOW_DIR)/figures.txt: $(ECO_FLOW_DIR)/final.odb $(call eco_hashed,eco/figures.py)
	@python3 eco/figures.py --start $(ECO_START_DEF) --final $(ECO_FLOW_DIR)/final.def \
	  $(addprefix --lef ,$(ECO_CELL_LEFS)) --log $(ECO_FLOW_DIR)/1_patch.log --log $(ECO_FLOW_DIR)/2_round.log \
	  --log $(ECO_FLOW_DIR)/final.log --out $@

eco-figures: $(ECO_FLOW_DIR)/figures.txt

eco-layout: eco-gds eco-figures
