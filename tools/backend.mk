# Flow from the clock trees to GDS

BACKEND_THREADS ?= 6
FLOW_DIR ?= build/flow
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SIGNOFF_CONFIG ?= signoff/bilimbi_gtc.toml
SIGNOFF_FULL_OUT ?= build/signoff/full
ROUTED_PICTURE ?= runs/routed.png
BACKEND_SCRATCH ?= build/backend
BACKEND_HASH_DIR := $(FLOW_DIR)/hash
BACKEND_COMMON := flow/settings.tcl flow/load.tcl tools/stage.tcl $(FUNC_SDC) $(SHIFT_SDC)
backend_hashed = $(patsubst %,$(BACKEND_HASH_DIR)/%.sha256,$(1))

# Content stamps, as in flow.mk, for a run of this file alone
.PHONY: BACKEND_FORCE
BACKEND_FORCE:
ifndef HASH_DIR
$(BACKEND_HASH_DIR)/%.sha256: BACKEND_FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@
endif

# Router options that OpenROAD lacks
# -max_skew bounds the skew that the tree builder may spend on timing, which it
# does without a bound. At 0.2 ns the core_clk registers spread by 0.67 ns, which
# leaves no lead window for the SRAM clock pins inside the 0.6 ns skew limit.
# -no_gate_clones keeps the root muxes single, because copies of the rx_pclk mux
# would bypass the chain that balances rx_pclk against ln_clk.
CTS_TOOL_ARGS ?= -max_skew 0.15 -no_gate_clones

# Stamp of the tree options, rewritten only when they change
$(BACKEND_HASH_DIR)/cts_tool_args.txt: BACKEND_FORCE
	@mkdir -p $(@D)
	@echo '$(CTS_TOOL_ARGS)' | cmp -s - $@ || echo '$(CTS_TOOL_ARGS)' > $@

# Layout stage in laypnr
# Each stage pins the thread count so that runs repeat, writes a run record and
# ends with the router's checks named as its second argument.
define backend_stage
	@echo "layout: $(1)"
	@mkdir -p $(FLOW_DIR)
	@FLOW_STAGE=$(or $(5),$(1)) FLOW_CHECKS="$(2)" RESULTS_DIR=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) \
	  NUM_CORES=$(BACKEND_THREADS) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" ROUTE_STEP=$(6) \
	  laypnr -exit -no_splash -threads $(BACKEND_THREADS) --no-guess $(3) \
	  --run-record $(FLOW_DIR)/$(1).run.json -log $(FLOW_DIR)/$(1).log tools/stage.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(tree|slack|scene|hold area|route|overflow|antenna|finish|eco|tns|wns|Design area)|ERROR|The run ends' \
	  $(FLOW_DIR)/$(1).log; exit $$status
	@test ! -f $(FLOW_DIR)/$(4).def || sed -i 's/+ VIARULE viaTop1Array /+ VIARULE viagen56 /' $(FLOW_DIR)/$(4).def
endef

.PHONY: flow-cts flow-groute flow-route flow-finish flow-eco flow-gds flow-views views flow-routed-picture flow-signoff

# Messages let through
# STA-1556 notes that commands without a scene take the first one of a mode, which
# the stages never rely on. STA-9738 comes when the SDC is read a second time: the
# line for tx_phase against ln_clk drops the delay against rx_pclk, and the next
# line, with -add_delay, puts it back.
REREAD_ALLOW := --allow STA-1556 --allow STA-9738

# DRT-9890 names LEF rules that the detailed router does not hold: preferred via
# enclosure, metal density and current density. Density is left to fill and the
# decks, and current density is not judged at this level.
ROUTE_ALLOW := $(REREAD_ALLOW) --allow DRT-9890

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_scan_stitch.odb $(BACKEND_HASH_DIR)/cts_tool_args.txt \
  $(call backend_hashed,flow/cts.tcl flow/sram_ports.tcl $(BACKEND_COMMON))
	$(call backend_stage,cts,placement power_grid clocked timed,$(REREAD_ALLOW),6_cts)

flow-cts: $(FLOW_DIR)/6_cts.odb

$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/6_cts.odb $(call backend_hashed,flow/route.tcl flow/spares.tcl $(BACKEND_COMMON))
	$(call backend_stage,groute,placement power_grid clocked timed,$(REREAD_ALLOW),7_groute,route,global)

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_groute.odb $(call backend_hashed,flow/route.tcl $(BACKEND_COMMON))
	$(call backend_stage,route,placement power_grid clocked timed routed route_violations antennas,$(ROUTE_ALLOW),8_route,route,detail)

flow-groute: $(FLOW_DIR)/7_groute.odb
flow-route: $(FLOW_DIR)/8_route.odb

$(FLOW_DIR)/9_finish.odb: $(FLOW_DIR)/8_route.odb $(call backend_hashed,flow/finish.tcl $(BACKEND_COMMON))
	$(call backend_stage,finish,placement power_grid clocked timed routed route_violations antennas,$(ROUTE_ALLOW),9_finish)

# ECO rounds
# The second round starts from the first one's extracted wires, because a buffer
# that the first round adds beside an SRAM pin has no parasitics until it is routed.
$(FLOW_DIR)/10_eco.odb: export ECO_SOURCE := 9_finish
$(FLOW_DIR)/10_eco.odb: export ECO_TARGET := 10_eco
$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/9_finish.odb $(call backend_hashed,flow/eco.tcl flow/sram_ports.tcl $(BACKEND_COMMON))
	$(call backend_stage,eco,placement power_grid clocked timed routed route_violations antennas,$(ROUTE_ALLOW),10_eco)

$(FLOW_DIR)/11_eco.odb: export ECO_SOURCE := 10_eco
$(FLOW_DIR)/11_eco.odb: export ECO_TARGET := 11_eco
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/10_eco.odb $(call backend_hashed,flow/eco.tcl flow/sram_ports.tcl $(BACKEND_COMMON))
	$(call backend_stage,eco_second,placement power_grid clocked timed routed route_violations antennas,$(ROUTE_ALLOW),11_eco,eco)

flow-finish: $(FLOW_DIR)/9_finish.odb
flow-eco: $(FLOW_DIR)/11_eco.odb

# GDS merge
# The cells' and macros' layouts are read from the kit where they lie.
KIT_REF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MASTERS ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
FINAL_STAGE ?= 11_eco
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REF)/sg13g2_sram/gds/$(master).gds)

$(FLOW_DIR)/$(FINAL_STAGE).gds: $(FLOW_DIR)/$(FINAL_STAGE).odb scripts/def2gds.py
	@echo "gds: $(FLOW_DIR)/$(FINAL_STAGE).def"
	@$(PYTHON_EXE) scripts/def2gds.py --def $(FLOW_DIR)/$(FINAL_STAGE).def $(addprefix --lef ,$(GDS_LEFS)) \
	  $(addprefix --gds ,$(GDS_CELLS)) --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --allow-empty 'RM_IHPSG13_\dP_BITKIT_.*' --out $@

flow-gds: $(FLOW_DIR)/$(FINAL_STAGE).gds

# Hand-off views
# Each view is titled with the last commit that changed an input of the layout, so a
# commit that only records results leaves the views as they are. The router's own
# banner line is taken out, so that the views name no tool. Tracked inputs that
# differ from that commit are named as local changes. The stamp of the title reruns
# the views when it changes.
VIEW_CORNERS ?= slow typ fast
VIEW_TABLE_CORNERS ?= slow typical fast
VIEW_TABLE_THREADS ?= 2
VIEWS_DIR := $(FLOW_DIR)/views
COMMITTED_VIEWS_DIR ?= views
LAYOUT_INPUTS := rtl constraints flow scripts tools design.json signoff/bilimbi_gtc.limits.toml
VIEW_COMMIT = $(shell git log -1 --format=%H -- $(LAYOUT_INPUTS) 2>/dev/null | cut -c1-12)
VIEW_CHANGES = $(shell git diff --quiet HEAD -- $(LAYOUT_INPUTS) 2>/dev/null || echo ' with local changes')
VIEW_ORIGIN = the layout of commit $(VIEW_COMMIT)$(VIEW_CHANGES), the last commit that changed its inputs \
  ($(LAYOUT_INPUTS))
VIEW_FILES := bilimbi_gtc.lef $(foreach corner,$(VIEW_CORNERS),bilimbi_gtc.$(corner).lib) \
  bilimbi_gtc.func.sdc bilimbi_gtc.shift.sdc bilimbi_gtc.pins.txt bilimbi_gtc.clocks.txt bilimbi_gtc.scan_order.txt
VIEW_ORIGIN_STAMP := $(BACKEND_HASH_DIR)/view_origin.txt

$(VIEW_ORIGIN_STAMP): BACKEND_FORCE
	@test -n "$(VIEW_COMMIT)" || { echo "views: no commit found for the layout's inputs"; exit 1; }
	@mkdir -p $(@D)
	@echo '$(VIEW_ORIGIN)' | cmp -s - $@ || echo '$(VIEW_ORIGIN)' > $@

# Timing models, abstract and parasitics, one session a corner
$(VIEWS_DIR)/bilimbi_gtc.%.lib: $(FLOW_DIR)/$(FINAL_STAGE).odb $(call backend_hashed,flow/views.tcl $(BACKEND_COMMON)) \
  $(VIEW_ORIGIN_STAMP)
	@echo "views: $*"
	@mkdir -p $(VIEWS_DIR)
	@RESULTS_DIR=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) NUM_CORES=$(BACKEND_THREADS) VIEW_PART=$* VIEW_SOURCE=$(FINAL_STAGE) \
	  VIEW_ORIGIN='$(VIEW_ORIGIN)' laypnr -exit -no_splash -threads $(BACKEND_THREADS) -log $(VIEWS_DIR)/$*.log \
	  flow/views.tcl > /dev/null 2>&1; status=$$?; grep -E '^views|ERROR|Error' $(VIEWS_DIR)/$*.log; \
	  sed -i '/generated-by: laypnr/d' $@ $(if $(filter slow,$*),$(VIEWS_DIR)/bilimbi_gtc.lef); exit $$status

$(VIEWS_DIR)/bilimbi_gtc.lef: $(VIEWS_DIR)/bilimbi_gtc.slow.lib
	@test -s $@ || { echo "views: the slow session wrote no $@"; exit 1; }

# Constraints of both modes, in a session of their own
$(VIEWS_DIR)/bilimbi_gtc.func.sdc: $(FLOW_DIR)/$(FINAL_STAGE).odb $(call backend_hashed,flow/views.tcl $(BACKEND_COMMON)) \
  $(VIEW_ORIGIN_STAMP)
	@echo "views: constraints"
	@mkdir -p $(VIEWS_DIR)
	@RESULTS_DIR=$(FLOW_DIR) SDC_FILE=$(FUNC_SDC) NUM_CORES=$(BACKEND_THREADS) VIEW_PART=constraints VIEW_SOURCE=$(FINAL_STAGE) \
	  VIEW_ORIGIN='$(VIEW_ORIGIN)' laypnr -exit -no_splash -threads $(BACKEND_THREADS) -log $(VIEWS_DIR)/constraints.log \
	  flow/views.tcl > /dev/null 2>&1; status=$$?; grep -E '^views|ERROR|Error' $(VIEWS_DIR)/constraints.log; \
	  sed -i '/generated-by: laypnr/d' $@ $(VIEWS_DIR)/bilimbi_gtc.shift.sdc; exit $$status

$(VIEWS_DIR)/bilimbi_gtc.shift.sdc: $(VIEWS_DIR)/bilimbi_gtc.func.sdc
	@test -s $@ || { echo "views: the constraints session wrote no $@"; exit 1; }

# Pin table from the routed DEF
$(VIEWS_DIR)/bilimbi_gtc.pins.txt: $(FLOW_DIR)/$(FINAL_STAGE).odb $(call backend_hashed,scripts/pin_table.py) $(VIEW_ORIGIN_STAMP)
	@mkdir -p $(VIEWS_DIR)
	@python3 scripts/pin_table.py $(FLOW_DIR)/$(FINAL_STAGE).def --out $@ \
	  --header 'bilimbi_gtc pin table, written by scripts/pin_table.py from $(VIEW_ORIGIN)'

# Scan order from the routed netlist
$(VIEWS_DIR)/bilimbi_gtc.scan_order.txt: $(FLOW_DIR)/$(FINAL_STAGE).odb $(call backend_hashed,scripts/scan_order.py scripts/scan_chains.py) \
  $(VIEW_ORIGIN_STAMP)
	@mkdir -p $(VIEWS_DIR)
	@PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan_order.py $(FLOW_DIR)/$(FINAL_STAGE).v --out $@ \
	  --header 'bilimbi_gtc scan order, written by scripts/scan_order.py from $(VIEW_ORIGIN)'

# Clock table, one timer session for each mode and corner
# The sessions read the DEF and SPEF in openroad, as the clock tree check does.
$(VIEWS_DIR)/bilimbi_gtc.clocks.txt: $(FLOW_DIR)/$(FINAL_STAGE).odb \
  $(call backend_hashed,scripts/clock_table.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)) $(VIEW_ORIGIN_STAMP)
	@mkdir -p $(VIEWS_DIR)/clocks
	@for mode in func shift; do \
	  for corner in $(VIEW_TABLE_CORNERS); do \
	    echo "views: clock table, mode $$mode at the $$corner corner"; \
	    log=$(VIEWS_DIR)/clocks/$${mode}_$$corner.log; \
	    TABLE_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def TABLE_SPEF=$(FLOW_DIR)/$(FINAL_STAGE).spef TABLE_MODE=$$mode \
	      TABLE_CORNER=$$corner TABLE_ROWS=$(VIEWS_DIR)/clocks/$${mode}_$$corner.txt \
	      openroad -exit -no_splash -threads $(VIEW_TABLE_THREADS) scripts/clock_table.tcl > $$log 2>&1; \
	    grep -qx "clock table: .* written" $$log || { tail -n 5 $$log; echo "views: clock table session failed"; exit 1; }; \
	  done; \
	done
	@{ echo '# bilimbi_gtc clock table, written by scripts/clock_table.tcl from $(VIEW_ORIGIN)'; \
	  awk 'NR == FNR || !/^(#|clock )/' $(foreach mode,func shift,$(foreach corner,$(VIEW_TABLE_CORNERS),\
	  $(VIEWS_DIR)/clocks/$(mode)_$(corner).txt)); } > $@

flow-views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))

# Copy the built views into the repository
views: flow-views
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	@cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) $(COMMITTED_VIEWS_DIR)/
	@cd $(COMMITTED_VIEWS_DIR) && ls -l $(VIEW_FILES)

# Picture of the routed block
# Fill cells are left out of the DEF that is drawn, since they cover every row.
flow-routed-picture: $(FLOW_DIR)/$(FINAL_STAGE).odb
	@mkdir -p $(dir $(ROUTED_PICTURE)) $(BACKEND_SCRATCH)
	@awk '!/^ *- FILLER_/' $(FLOW_DIR)/$(FINAL_STAGE).def > $(BACKEND_SCRATCH)/picture.def
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BACKEND_SCRATCH)/picture.def PICTURE_PNG=$(BACKEND_SCRATCH)/routed_full.png \
	  openroad -exit -no_splash flow/picture.tcl > $(BACKEND_SCRATCH)/picture.log 2>&1 || { tail $(BACKEND_SCRATCH)/picture.log; exit 1; }
	@convert $(BACKEND_SCRATCH)/routed_full.png -resize 75% -colors 8 -strip $(ROUTED_PICTURE)
	@ls -l $(ROUTED_PICTURE)

# Whole sign-off, one at a time on this machine
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

flow-signoff: $(FLOW_DIR)/$(FINAL_STAGE).gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_FULL_OUT) $(SIGNOFF_FLAGS)
