# Unit benches of the infrastructure: wrappers, input, output, sequencer with
# the ring and the store, and the top (make -f tests/unit/infra.mk)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT := $(ROOT)/tests/unit
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/infra
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal --assert

# The kit's SRAM models, in their functional form
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FLAGS := -DFUNCTIONAL -Wno-SPECIFYIGN
RING_MACRO := $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
STORE_MACRO := $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
SRAM_CORE := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CLOCK_GATE := $(ROOT)/tb/models/sg13g2_slgcp_1.sv

.PHONY: all lint elaborate wrappers sequencer axis_in axis_out top
all: wrappers sequencer axis_in axis_out top

# Wrappers
WRAPPER_SOURCES := $(UNIT)/tb_nve_wrappers.sv $(RTL)/nve_sram_256x48.sv $(RTL)/nve_clock_gate.sv \
	$(RTL)/nve_sync.sv $(RTL)/nve_reset_sync.sv $(CLOCK_GATE) $(RING_MACRO) $(SRAM_CORE)

$(BUILD)/wrappers/Vtb_nve_wrappers: $(WRAPPER_SOURCES)
	mkdir -p $(BUILD)/wrappers
	$(VERILATOR) $(VFLAGS) $(SRAM_FLAGS) --top-module tb_nve_wrappers -Mdir $(BUILD)/wrappers $^

wrappers: $(BUILD)/wrappers/Vtb_nve_wrappers
	$<

# Sequencer with the channel ring and the factor store
SEQUENCER_SOURCES := $(UNIT)/tb_nve_sequencer.sv $(RTL)/nve_sequencer.sv $(RTL)/nve_channel_ring.sv \
	$(RTL)/nve_factor_store.sv $(RTL)/nve_sram_256x48.sv $(RTL)/nve_sram_256x64.sv \
	$(RING_MACRO) $(STORE_MACRO) $(SRAM_CORE)

$(BUILD)/sequencer/Vtb_nve_sequencer: $(SEQUENCER_SOURCES)
	mkdir -p $(BUILD)/sequencer
	$(VERILATOR) $(VFLAGS) $(SRAM_FLAGS) --top-module tb_nve_sequencer -Mdir $(BUILD)/sequencer $^

sequencer: $(BUILD)/sequencer/Vtb_nve_sequencer
	$<

# Channel input
$(BUILD)/axis_in/Vtb_nve_axis_in: $(UNIT)/tb_nve_axis_in.sv $(RTL)/nve_axis_in.sv
	mkdir -p $(BUILD)/axis_in
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_axis_in -Mdir $(BUILD)/axis_in $^

axis_in: $(BUILD)/axis_in/Vtb_nve_axis_in
	$<

# Vector output
$(BUILD)/axis_out/Vtb_nve_axis_out: $(UNIT)/tb_nve_axis_out.sv $(RTL)/nve_axis_out.sv
	mkdir -p $(BUILD)/axis_out
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_axis_out -Mdir $(BUILD)/axis_out $^

axis_out: $(BUILD)/axis_out/Vtb_nve_axis_out
	$<

# The whole engine against model cases
TOP_SOURCES := $(UNIT)/tb_nve_top.sv $(wildcard $(RTL)/*.sv) $(CLOCK_GATE) $(RING_MACRO) $(STORE_MACRO) $(SRAM_CORE)
CASES := $(ROOT)/tests/cases

LANES ?= 2

$(BUILD)/top$(LANES)/Vtb_nve_top: $(TOP_SOURCES)
	mkdir -p $(BUILD)/top$(LANES)
	$(VERILATOR) $(VFLAGS) $(SRAM_FLAGS) -GLANES=$(LANES) --top-module tb_nve_top -Mdir $(BUILD)/top$(LANES) $^

top: $(BUILD)/top$(LANES)/Vtb_nve_top
	$< +single=$(CASES)/random.vec +workload=$(CASES)/workload.vec

# Lint of the whole engine, with the waivers for the scan ports
lint:
	$(VERILATOR) --lint-only -Wall $(SRAM_FLAGS) --top-module nve $(UNIT)/nve_lint.vlt \
		$(wildcard $(RTL)/*.sv) $(CLOCK_GATE) $(RING_MACRO) $(STORE_MACRO) $(SRAM_CORE)

# Elaboration as the open synthesis reads it, macros and cells from Liberty
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

elaborate:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/elaborate.log -p "read_liberty -lib $(KIT_LIBS); read_slang $(wildcard $(RTL)/*.sv); hierarchy -top nve; proc; check -assert"
