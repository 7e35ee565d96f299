# Unit benches of nve_rsqrt, the crossbar and the deflation array
# (make -f tests/unit/deflate.mk, RTL=DIR for another copy of the sources)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT := $(ROOT)/tests/unit
RTL ?= $(ROOT)/rtl
BUILD := $(ROOT)/build/unit/deflate
MODEL ?= $(ROOT)/model
PYTHON ?= python3
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal --assert --x-assign unique --x-initial unique
RUNFLAGS := +verilator+rand+reset+2
GATE_RTL := $(RTL)/nve_clock_gate.sv $(ROOT)/tb/models/sg13g2_slgcp_1.sv

.PHONY: all rsqrt crossbar deflate
all: rsqrt crossbar deflate

# Seed table, generated from the model
SEED_RTL := $(BUILD)/nve_rsqrt_seed.sv
$(SEED_RTL): $(MODEL)/rsqrt_seed.py
	mkdir -p $(BUILD)
	$(PYTHON) $< --sv --output $@

# Reciprocal square root
$(BUILD)/rsqrt.vec: $(UNIT)/rsqrt_vectors.py $(MODEL)/nve_model.py
	mkdir -p $(BUILD)
	$(PYTHON) $< $@ --model $(MODEL)

$(BUILD)/rsqrt/Vtb_nve_rsqrt: $(UNIT)/tb_nve_rsqrt.sv $(RTL)/nve_rsqrt.sv $(SEED_RTL)
	mkdir -p $(BUILD)/rsqrt
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_rsqrt -Mdir $(BUILD)/rsqrt $^

rsqrt: $(BUILD)/rsqrt/Vtb_nve_rsqrt $(BUILD)/rsqrt.vec
	$< $(RUNFLAGS) +vectors=$(BUILD)/rsqrt.vec

# Crossbar: saturated keys beside placed positions, then random keys
$(BUILD)/crossbar/Vtb_nve_crossbar: $(UNIT)/tb_nve_crossbar.sv $(RTL)/nve_crossbar.sv
	mkdir -p $(BUILD)/crossbar
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_crossbar -Mdir $(BUILD)/crossbar $^

crossbar: $(BUILD)/crossbar/Vtb_nve_crossbar
	$< $(RUNFLAGS)

# Deflation array at each lane count: full rate, then backpressure and gaps
DEFLATE_RTL := $(RTL)/nve_deflate.sv $(RTL)/nve_crossbar.sv $(RTL)/nve_lane.sv \
    $(RTL)/nve_rsqrt.sv $(SEED_RTL) $(GATE_RTL)

$(BUILD)/deflate.vec: $(UNIT)/deflate_vectors.py $(MODEL)/nve_model.py $(ROOT)/tests/cases/corners.vec
	mkdir -p $(BUILD)
	$(PYTHON) $< $@ --model $(MODEL)

$(BUILD)/lanes%/Vtb_nve_deflate: $(UNIT)/tb_nve_deflate.sv $(DEFLATE_RTL)
	mkdir -p $(BUILD)/lanes$*
	$(VERILATOR) $(VFLAGS) -GLANES=$* --top-module tb_nve_deflate -Mdir $(BUILD)/lanes$* $^

deflate%: $(BUILD)/lanes%/Vtb_nve_deflate $(BUILD)/deflate.vec
	$< $(RUNFLAGS) +vectors=$(BUILD)/deflate.vec
	$< $(RUNFLAGS) +vectors=$(BUILD)/deflate.vec +ready=60 +gaps=30 +delay=5 +verilator+seed+3

deflate: deflate1 deflate2 deflate3
