# Testbench runs in Poppy and Verilator

SIM_THREADS ?= 2
SIM_DIR ?= build/tb
SIM_RUNS ?= workload offsets errors idle_gem fec eqd frames1522 fragment pidmap resets_rx resets_core backpressure
RX_PERIOD_NS ?= 6.43
SIM_ARGS ?=
SIM_RTL ?= $(sort $(wildcard rtl/*.sv))
SIM_TB ?= tb/tb_phy_rx.sv tb/tb_phy_tx.sv tb/tb_eup_driver.sv tb/tb_edn_monitor.sv tb/bilimbi_gtc_tb.sv

# Kit models, referenced where they lie
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: sim sim-verilator
.PHONY: $(addprefix sim-,$(SIM_RUNS)) $(addprefix sim-verilator-,$(SIM_RUNS))

$(SIM_DIR)/files.f: $(SIM_RTL) $(SIM_TB) tools/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) > $@

# Log of one run, for targets outside this file that read it
sim_log = $(SIM_DIR)/$(1).poppy.log

# Poppy runs
# Every run goes ahead after a failure, and the target fails at the end.
sim: $(SIM_DIR)/files.f
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim: failed:$$failed"; exit 1; fi; \
	echo "sim: all runs pass"

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/files.f
	@echo "sim: $* in Poppy"
	@start=$$(date +%s%N); \
	poppy sim -f $(SIM_DIR)/files.f --top bilimbi_gtc_tb --threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/poppy +test=$* $(SIM_ARGS) +period_ns=$(RX_PERIOD_NS) > $(SIM_DIR)/$*.poppy.log 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	grep -E 'ERROR|FIGURE|BENCH' $(SIM_DIR)/$*.poppy.log | tail -n 12; \
	echo "sim: $* took $$(( (end - start) / 1000000 )) ms"; \
	tail -n 1 $(SIM_DIR)/$*.poppy.log | grep -qx 'BENCH PASS' && [ $$status -eq 0 ]

# Verilator runs
# The last line before Verilator's own report lines (marked with a dash) must
# be BENCH PASS.
$(SIM_DIR)/verilator/Vbilimbi_gtc_tb: $(SIM_DIR)/files.f
	@echo "sim: building the bench in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bilimbi_gtc_tb \
	  -f $(SIM_DIR)/files.f -Mdir $(SIM_DIR)/verilator -j $(SIM_THREADS) > $(SIM_DIR)/verilator.log 2>&1 \
	  || { grep -A4 '%Error' $(SIM_DIR)/verilator.log | head -n 40; exit 1; }

sim-verilator: $(SIM_DIR)/verilator/Vbilimbi_gtc_tb
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-verilator-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "sim: failed:$$failed"; exit 1; fi; \
	echo "sim: all runs pass"

$(addprefix sim-verilator-,$(SIM_RUNS)): sim-verilator-%: $(SIM_DIR)/verilator/Vbilimbi_gtc_tb
	@echo "sim: $* in Verilator"
	@start=$$(date +%s%N); \
	$(SIM_DIR)/verilator/Vbilimbi_gtc_tb +test=$* $(SIM_ARGS) +period_ns=$(RX_PERIOD_NS) > $(SIM_DIR)/$*.verilator.log 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	grep -E 'ERROR|FIGURE|BENCH' $(SIM_DIR)/$*.verilator.log | tail -n 12; \
	echo "sim: $* took $$(( (end - start) / 1000000 )) ms"; \
	grep -v '^- ' $(SIM_DIR)/$*.verilator.log | tail -n 1 | grep -qx 'BENCH PASS' && [ $$status -eq 0 ]

# Widest build, NUM_TCONT = 32
# Verilator takes a defparam of one level only, so the bench is copied with
# the defparam of tb/bilimbi_gtc_tb_nt32.svh ahead of its endmodule. The run
# reads its own case, tests/cases/workload_nt32.
SIM_WIDE_DIR ?= $(SIM_DIR)/nt32
SIM_WIDE_TB := $(filter-out tb/bilimbi_gtc_tb.sv,$(SIM_TB)) $(SIM_WIDE_DIR)/bilimbi_gtc_tb.sv
SIM_WIDE_ARGS := +test=workload +case=workload_nt32 $(SIM_ARGS) +period_ns=$(RX_PERIOD_NS)

.PHONY: sim-workload_nt32 sim-verilator-workload_nt32

$(SIM_WIDE_DIR)/bilimbi_gtc_tb.sv: tb/bilimbi_gtc_tb.sv tb/bilimbi_gtc_tb_nt32.svh
	@mkdir -p $(@D)
	@{ sed '/^endmodule/,$$d' tb/bilimbi_gtc_tb.sv; cat tb/bilimbi_gtc_tb_nt32.svh; echo endmodule; } > $@

$(SIM_WIDE_DIR)/files.f: $(SIM_RTL) $(SIM_WIDE_TB) tools/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL --timescale 1ns/1ps $(SIM_MODELS) $(SIM_RTL) $(SIM_WIDE_TB) > $@

sim-workload_nt32: $(SIM_WIDE_DIR)/files.f
	@echo "sim: workload_nt32 in Poppy"
	@start=$$(date +%s%N); \
	poppy sim -f $(SIM_WIDE_DIR)/files.f --top bilimbi_gtc_tb --threads $(SIM_THREADS) \
	  --cache $(SIM_WIDE_DIR)/poppy $(SIM_WIDE_ARGS) > $(SIM_WIDE_DIR)/workload_nt32.poppy.log 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	grep -E 'ERROR|FIGURE|BENCH' $(SIM_WIDE_DIR)/workload_nt32.poppy.log | tail -n 12; \
	echo "sim: workload_nt32 took $$(( (end - start) / 1000000 )) ms"; \
	tail -n 1 $(SIM_WIDE_DIR)/workload_nt32.poppy.log | grep -qx 'BENCH PASS' && [ $$status -eq 0 ]

$(SIM_WIDE_DIR)/verilator/Vbilimbi_gtc_tb: $(SIM_WIDE_DIR)/files.f
	@echo "sim: building the bench in Verilator at NUM_TCONT = 32"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bilimbi_gtc_tb \
	  -f $(SIM_WIDE_DIR)/files.f -Mdir $(SIM_WIDE_DIR)/verilator -j $(SIM_THREADS) > $(SIM_WIDE_DIR)/verilator.log 2>&1 \
	  || { grep -A4 '%Error' $(SIM_WIDE_DIR)/verilator.log | head -n 40; exit 1; }

sim-verilator-workload_nt32: $(SIM_WIDE_DIR)/verilator/Vbilimbi_gtc_tb
	@echo "sim: workload_nt32 in Verilator"
	@start=$$(date +%s%N); \
	$(SIM_WIDE_DIR)/verilator/Vbilimbi_gtc_tb $(SIM_WIDE_ARGS) > $(SIM_WIDE_DIR)/workload_nt32.verilator.log 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	grep -E 'ERROR|FIGURE|BENCH' $(SIM_WIDE_DIR)/workload_nt32.verilator.log | tail -n 12; \
	echo "sim: workload_nt32 took $$(( (end - start) / 1000000 )) ms"; \
	grep -v '^- ' $(SIM_WIDE_DIR)/workload_nt32.verilator.log | tail -n 1 | grep -qx 'BENCH PASS' && [ $$status -eq 0 ]

# Runs outside the sign-off's twelve
# Each is made by a second make that sets SIM_RUNS to it alone. cut_grant: a
# line reset cuts a started grant, whose cut frame must be released and
# counted and whose later frames must stay queued.
SIM_OUTSIDE := cut_grant

ifeq ($(filter $(SIM_OUTSIDE),$(SIM_RUNS)),)
.PHONY: $(addprefix sim-,$(SIM_OUTSIDE)) $(addprefix sim-verilator-,$(SIM_OUTSIDE))

$(addprefix sim-,$(SIM_OUTSIDE)) $(addprefix sim-verilator-,$(SIM_OUTSIDE)):
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $@ SIM_RUNS="$(SIM_OUTSIDE)"
endif
