# Unit benches of the deflation array and nve_rsqrt (make -f tests/unit/deflate.mk)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT := $(ROOT)/tests/unit
BUILD := $(ROOT)/build/unit/deflate
MODEL ?= $(ROOT)/model
PYTHON ?= python3
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal --assert

.PHONY: all rsqrt
all: rsqrt

# Seed table, generated from the model
SEED_RTL := $(BUILD)/nve_rsqrt_seed.sv
$(SEED_RTL): $(MODEL)/rsqrt_seed.py
	mkdir -p $(BUILD)
	$(PYTHON) $< --sv --output $@

# Reciprocal square root
$(BUILD)/rsqrt.vec: $(UNIT)/rsqrt_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) $< $@ --model $(MODEL)

$(BUILD)/rsqrt/Vtb_nve_rsqrt: $(UNIT)/tb_nve_rsqrt.sv $(ROOT)/rtl/nve_rsqrt.sv $(SEED_RTL)
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_rsqrt -Mdir $(BUILD)/rsqrt $^

rsqrt: $(BUILD)/rsqrt/Vtb_nve_rsqrt $(BUILD)/rsqrt.vec
	$< +vectors=$(BUILD)/rsqrt.vec
