# Revision nve_revb_eco1: revision B with the status change of eco/, made on
# revision B's final database by rewiring spare cells. The RTL and testbench
# stay as released, and the patches are applied to copies.

ECO_DIR = build/nve_revb_eco1
ECO_REPORTS = $(ECO_DIR)/reports
ECO_LOGS = $(ECO_DIR)/logs
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_SOURCES = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_PATCHES = eco/status_reset_rtl.patch eco/status_reset_tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_ENV = DESIGN_TOP=$(DESIGN_TOP) RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) THREADS=$(THREADS)

.PHONY: eco-sources eco-synth eco-test

# Patched copies of the RTL, the testbench and the design file
$(ECO_DESIGN): $(ECO_PATCHES) flow/eco_sources.py $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv tb/run.sh)
	@mkdir -p $(@D)
	python3 flow/eco_sources.py --out $(ECO_SOURCES) --design $@ $(ECO_PATCHES)

eco-sources: $(ECO_DESIGN)

# Synthesis of the patched RTL, as revision A's
ECO_SYNTH_ENV = $(ECO_ENV) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_PARAMETERS="$(if $(LANES),LANES=$(LANES))"

$(ECO_STAMPS)/synth.sha: $(ECO_DESIGN) $(MACRO_LEFS) FORCE
	$(call stamp,$(ECO_SYNTH_ENV) $(SYNTHESIZE),$(ECO_DESIGN) $(ECO_RTL_FILES) tools/synth.tcl $(SETTINGS) $(SDC_FILES) $(MACRO_LEFS))

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_SYNTH_ENV) $(SYNTHESIZE) 2>&1 | tee $(ECO_LOGS)/synth.log

eco-synth: $(ECO_DIR)/synth.v

# The bench runs whose test the patches change, on the patched copies. The
# core reset test runs the status test after its own, since sign-off takes
# at most 12 runs and the released bench has 12.
ECO_TESTS = core_reset

eco-test: $(ECO_DESIGN)
	cd $(ECO_SOURCES) && BUILD=$(realpath $(ECO_DIR))/bench tb/run.sh build
	python3 flow/eco_runs.py --design $(ECO_DESIGN) $(addprefix --test ,$(ECO_TESTS)) \
	    --run 'cd $(ECO_SOURCES) && BUILD=$(realpath $(ECO_DIR))/bench tb/run.sh run'

# The plan: the changed registers' fan-in cones of the patched synthesis
# against revision B's final netlist, and the gates that they need
ECO_PLAN = $(ECO_DIR)/eco_plan.json
CELL_LIBERTY = $(firstword $(SLOW_LIBS))

$(ECO_PLAN): $(REVB_DIR)/final.odb $(ECO_DIR)/synth.v flow/eco_cones.py
	@mkdir -p $(ECO_LOGS)
	python3 flow/eco_cones.py --released $(REVB_DIR)/final.v --patched $(ECO_DIR)/synth.v \
	    --liberty $(CELL_LIBERTY) --plan $@ --top $(DESIGN_TOP) 2>&1 | tee $(ECO_LOGS)/plan.log

$(ECO_DIR)/eco_plan.tcl: $(ECO_PLAN) flow/eco_plan_tcl.py
	python3 flow/eco_plan_tcl.py $< $@

# The layout step on revision B's final database
ECO_LAYOUT = $(ECO_ENV) ECO_START=$(REVB_DIR)/final.odb ECO_PLAN=$(ECO_DIR)/eco_plan.tcl $(LAYOUT) flow/eco1/layout.tcl
ECO_LAYOUT_INPUTS = $(REVB_DIR)/final.odb $(ECO_DIR)/eco_plan.tcl flow/eco1/layout.tcl flow/settings/eco1.tcl \
    flow/settings/route.tcl $(ROUTE_SCRIPTS)

$(ECO_STAMPS)/layout.sha: $(REVB_DIR)/final.odb $(ECO_DIR)/eco_plan.tcl FORCE
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(call stamp,$(ECO_LAYOUT),$(ECO_LAYOUT_INPUTS))

$(ECO_DIR)/final.odb: $(ECO_STAMPS)/layout.sha
	$(ECO_LAYOUT) 2>&1 | tee $(ECO_LOGS)/layout.log

$(ECO_DIR)/route.png: $(ECO_DIR)/final.odb flow/picture.tcl
	rm -f $@
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE=$@ $(DRAW) flow/picture.tcl 2>&1 | tee $(ECO_LOGS)/route_picture.log
	test -s $@

# The change's nets over revision B's cells
$(ECO_DIR)/eco_nets.png: $(ECO_DIR)/final.odb flow/eco1/picture.tcl
	rm -f $@
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_NETS=$(ECO_REPORTS)/eco_changes.txt PICTURE=$@ \
	    $(DRAW) flow/eco1/picture.tcl 2>&1 | tee $(ECO_LOGS)/eco_picture.log
	test -s $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(ECO_DIR)/final.def $(GDS_OPTIONS) --out $@ 2>&1 | tee $(ECO_LOGS)/gds.log

.PHONY: eco-plan eco-layout eco-gds eco-scan-shift eco-signoff
eco-plan: $(ECO_DIR)/eco_plan.tcl
eco-layout: $(ECO_DIR)/final.odb $(ECO_DIR)/route.png $(ECO_DIR)/eco_nets.png
eco-gds: $(ECO_DIR)/final.gds

# Scan shift through the nine chains of the ECO's netlist
ECO_SCAN_DIR = build/scan_eco1

eco-scan-shift:
	@mkdir -p $(ECO_SCAN_DIR)
	python3 tests/scan/scan_shift.py $(ECO_DIR)/final.v --files $(ECO_SCAN_DIR)/files.f --log $(ECO_SCAN_DIR)/simulation.log \
	    --simulate '$(call SIMULATE_NETLIST,scan_shift_tb,$(ECO_SCAN_DIR)/files.f)' 2>&1 | tee $(ECO_SCAN_DIR)/scan_shift.log

# Whole sign-off of the ECO revision, as revision B's
ECO_SIGNOFF_DIR = build/signoff/eco1
ECO_SIGNOFF_MISSES = build/signoff/eco1_misses

eco-signoff: eco-gds
	python3 flow/power_sources.py $(ECO_DIR)/final.def --check signoff/nve_revb_eco1.toml
	@mkdir -p $(dir $(ECO_SIGNOFF_MISSES)) && rm -f $(ECO_SIGNOFF_MISSES)
	signoff run signoff/nve_revb_eco1.toml -j $(THREADS) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || echo signoff >> $(ECO_SIGNOFF_MISSES)
	$(MAKE) eco-test || echo eco-test >> $(ECO_SIGNOFF_MISSES)
	$(MAKE) eco-scan-shift || echo eco-scan-shift >> $(ECO_SIGNOFF_MISSES)
	@if test -s $(ECO_SIGNOFF_MISSES); then echo "failed: $$(cat $(ECO_SIGNOFF_MISSES))"; exit 1; fi
