# Unit benches of the register ring node and the clock-domain crossings
# (make -f tests/unit/ring.mk, SEED=N for another random start)

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT := $(ROOT)/tests/unit
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/unit/ring
SEED ?= 1
VERILATOR ?= verilator
VFLAGS := --binary --timing --sched-zero-delay -j 2 --assert
RUNFLAGS := +verilator+seed+$(SEED) +verilator+rand+reset+2

.PHONY: all lint node sync crossing
all: lint node sync crossing

lint:
	$(VERILATOR) --lint-only -Wall $(RTL)/nve_ring_node.sv
	$(VERILATOR) --lint-only -Wall --top-module nve_config_sync $(UNIT)/nve_lint.vlt $(RTL)/nve_config_sync.sv $(RTL)/nve_sync.sv

$(BUILD)/node/Vtb_nve_ring_node: $(UNIT)/tb_nve_ring_node.sv $(RTL)/nve_ring_node.sv $(RTL)/nve_reset_sync.sv
	mkdir -p $(BUILD)/node
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_ring_node -Mdir $(BUILD)/node $^

node: $(BUILD)/node/Vtb_nve_ring_node
	$< $(RUNFLAGS)

$(BUILD)/sync/Vtb_nve_config_sync: $(UNIT)/tb_nve_config_sync.sv $(RTL)/nve_config_sync.sv $(RTL)/nve_sync.sv $(RTL)/nve_reset_sync.sv
	mkdir -p $(BUILD)/sync
	$(VERILATOR) $(VFLAGS) --top-module tb_nve_config_sync -Mdir $(BUILD)/sync $^

sync: $(BUILD)/sync/Vtb_nve_config_sync
	$< $(RUNFLAGS)

$(BUILD)/crossing/Vtb_ring_crossing: $(UNIT)/tb_ring_crossing.sv $(RTL)/nve_ring_node.sv $(RTL)/nve_config_sync.sv $(RTL)/nve_sync.sv $(RTL)/nve_reset_sync.sv
	mkdir -p $(BUILD)/crossing
	$(VERILATOR) $(VFLAGS) --top-module tb_ring_crossing -Mdir $(BUILD)/crossing $^

crossing: $(BUILD)/crossing/Vtb_ring_crossing
	$< $(RUNFLAGS)
