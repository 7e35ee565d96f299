# Unit benches of the Gram array and the factor unit (make -f tests/unit/factor.mk, RTL=DIR for
# another copy of the sources)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT := $(ROOT)/tests/unit
RTL ?= $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/factor
MODEL ?= $(ROOT)/model
PYTHON ?= python3
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique
RUNFLAGS := +verilator+rand+reset+2
GATE_RTL := $(RTL)/nve_clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.sv

.PHONY: all gram factor
all: gram factor

# Vectors from the model
$(BUILD)/gram.vec $(BUILD)/factor.vec &: $(UNIT)/factor_vectors.py $(MODEL)/nve_model.py
	$(PYTHON) $< $(BUILD) --model $(MODEL)

# Seed table of nve_rsqrt
SEED_RTL := $(BUILD)/nve_rsqrt_seed.sv
$(SEED_RTL): $(MODEL)/rsqrt_seed.py
	mkdir -p $(BUILD)
	$(PYTHON) $< --sv --output $@

# Gram array
$(BUILD)/gram/Vtb_nve_gram: $(UNIT)/tb_nve_gram.sv $(RTL)/nve_gram.sv $(GATE_RTL)
	mkdir -p $(BUILD)/gram
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_gram -Mdir $(BUILD)/gram $^

gram: $(BUILD)/gram/Vtb_nve_gram $(BUILD)/gram.vec
	$< $(RUNFLAGS) +vectors=$(BUILD)/gram.vec
	$< $(RUNFLAGS) +vectors=$(BUILD)/gram.vec +gates_open

# Factor unit
$(BUILD)/factor/Vtb_nve_factor: $(UNIT)/tb_nve_factor.sv $(RTL)/nve_factor.sv $(RTL)/nve_rsqrt.sv \
    $(SEED_RTL) $(GATE_RTL)
	mkdir -p $(BUILD)/factor
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_factor -Mdir $(BUILD)/factor $^

factor: $(BUILD)/factor/Vtb_nve_factor $(BUILD)/factor.vec
	$< $(RUNFLAGS) +vectors=$(BUILD)/factor.vec
	$< $(RUNFLAGS) +vectors=$(BUILD)/factor.vec +gates_open
