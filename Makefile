# Catbird-NVE build of revision A: synthesis, floorplan and placement

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place spares cts groute route eco gds equiv ci signoff FORCE

DESIGN_JSON = design.json
# Empty keeps the RTL's own default, which sign-off proves the layout against
LANES =
THREADS = 8
BUILD_DIR = build/nve
REPORTS_DIR = $(BUILD_DIR)/reports
LOG_DIR = $(BUILD_DIR)/logs
STAMP_DIR = $(BUILD_DIR)/stamps

all: place views

# Design description
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join($(1)))' $(DESIGN_JSON) 2>/dev/null)
DESIGN_TOP = $(call design_field,d["top"].split())
RTL_FILES = $(call design_field,d["files"])
RTL_INCLUDES = $(call design_field,d.get("inc") or [])
CLOCK_PORTS = $(call design_field,[clock["port"] for clock in d["clocks"]])
RTL_INCLUDED = $(wildcard $(addsuffix /*,$(RTL_INCLUDES)))

SETTINGS = flow/settings/common.tcl
settings_value = $(shell echo 'source $(SETTINGS); puts [join $(1)]' | tclsh)
PLATFORM_DIR = $(call settings_value,$$platform)
MACRO_MASTERS = $(call settings_value,$$macro_masters)
SDC_FILES = $(wildcard flow/sdc/*.sdc) /opt/signoff/sdc.tcl
TIMING_SCRIPTS = flow/timing_setup.tcl flow/checks.tcl $(SETTINGS) $(SDC_FILES)

# A stage runs again when the hash of its inputs changes, not their dates:
# the stamp is rewritten only when the hash differs.
define stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@test -n "$(DESIGN_TOP)" || { echo "$(DESIGN_JSON) names no top module"; exit 1; }
	@{ sha256sum $(2); echo '$(1)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

STAGE_ENV = DESIGN_TOP=$(DESIGN_TOP) RESULTS_DIR=$(BUILD_DIR) REPORTS_DIR=$(REPORTS_DIR) THREADS=$(THREADS)

# SRAM abstracts with the gate area of every input on its own layer, which
# synthesis, the stages and sign-off read in place of the kit's
export MACRO_LEF_DIR = $(BUILD_DIR)/lef
MACRO_LEFS = $(foreach master,$(MACRO_MASTERS),$(MACRO_LEF_DIR)/$(master).lef)

$(MACRO_LEF_DIR)/%.lef: $(PLATFORM_DIR)/lef/%.lef flow/macro_antenna_lef.py
	@mkdir -p $(@D)
	python3 flow/macro_antenna_lef.py $< $@

# Synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDED) tools/synth.tcl $(SETTINGS) $(SDC_FILES) $(MACRO_LEFS)
SYNTH_ENV = $(STAGE_ENV) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_PARAMETERS="$(if $(LANES),LANES=$(LANES))"

$(STAMP_DIR)/synth.sha: $(MACRO_LEFS) FORCE
	$(call stamp,$(SYNTH_ENV) $(SYNTHESIZE),$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.sha
	$(SYNTH_ENV) $(SYNTHESIZE) 2>&1 | tee $(LOG_DIR)/synth.log

synth: $(BUILD_DIR)/synth.v

# Floorplan, scan flops and power grid
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
    flow/settings/floorplan.tcl $(MACRO_LEFS) $(TIMING_SCRIPTS)

$(STAMP_DIR)/floorplan.sha: $(BUILD_DIR)/synth.v $(MACRO_LEFS) FORCE
	$(call stamp,$(STAGE_ENV) $(LAYOUT) flow/floorplan.tcl,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(STAGE_ENV) SYNTH_NETLIST=$(BUILD_DIR)/synth.v $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

floorplan: $(BUILD_DIR)/floorplan.odb

# Placement and scan chains
PLACE_INPUTS = $(BUILD_DIR)/floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/place_report.tcl \
    flow/settings/place.tcl $(TIMING_SCRIPTS)

$(STAMP_DIR)/place.sha: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(STAGE_ENV) $(LAYOUT) flow/place.tcl,$(PLACE_INPUTS))

$(BUILD_DIR)/place.odb: $(STAMP_DIR)/place.sha
	$(STAGE_ENV) $(LAYOUT) flow/place.tcl 2>&1 | tee $(LOG_DIR)/place.log

# Layout picture, drawn by OpenROAD from the DEF
$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/place.def PICTURE=$@ \
	    openroad -no_init -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/place_picture.log

place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png

# Spare cells in clusters over the clock regions
SPARES_INPUTS = $(BUILD_DIR)/place.odb flow/spares.tcl flow/clock_regions.tcl flow/settings/spares.tcl \
    flow/settings/floorplan.tcl flow/settings/cts.tcl $(TIMING_SCRIPTS)

$(STAMP_DIR)/spares.sha: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$(STAGE_ENV) $(LAYOUT) flow/spares.tcl,$(SPARES_INPUTS))

$(BUILD_DIR)/spares.odb: $(STAMP_DIR)/spares.sha
	$(STAGE_ENV) $(LAYOUT) flow/spares.tcl 2>&1 | tee $(LOG_DIR)/spares.log

spares: $(BUILD_DIR)/spares.odb

# Clock trees, constraints read again behind them, repair
CTS_INPUTS = $(BUILD_DIR)/spares.odb flow/cts.tcl flow/clock_regions.tcl flow/clock_balance.tcl flow/clock_report.tcl \
    flow/clock_arrivals.tcl flow/timing_report.tcl flow/settings/floorplan.tcl flow/settings/cts.tcl $(TIMING_SCRIPTS)

$(STAMP_DIR)/cts.sha: $(BUILD_DIR)/spares.odb FORCE
	$(call stamp,$(STAGE_ENV) $(LAYOUT) flow/cts.tcl,$(CTS_INPUTS))

$(BUILD_DIR)/cts.odb: $(STAMP_DIR)/cts.sha
	$(STAGE_ENV) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/cts.log

cts: $(BUILD_DIR)/cts.odb

# Global route, repair on its parasitics, and the changed nets routed again
GROUTE_INPUTS = $(BUILD_DIR)/cts.odb flow/groute.tcl flow/clock_balance.tcl flow/timing_report.tcl flow/clock_report.tcl \
    flow/clock_arrivals.tcl flow/settings/cts.tcl flow/settings/groute.tcl $(TIMING_SCRIPTS)

$(STAMP_DIR)/groute.sha: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$(STAGE_ENV) $(LAYOUT) flow/groute.tcl,$(GROUTE_INPUTS))

$(BUILD_DIR)/groute.odb: $(STAMP_DIR)/groute.sha
	$(STAGE_ENV) $(LAYOUT) flow/groute.tcl 2>&1 | tee $(LOG_DIR)/groute.log

# Heat maps, drawn by OpenROAD from the DEF
$(BUILD_DIR)/place_density.png: $(BUILD_DIR)/place.odb flow/density_picture.tcl
	rm -f $@
	PICTURE_DEF=$(BUILD_DIR)/place.def PICTURE=$@ $(DRAW) flow/density_picture.tcl 2>&1 | tee $(LOG_DIR)/place_density.log
	test -s $@

$(BUILD_DIR)/groute_congestion.png: $(BUILD_DIR)/groute.odb flow/congestion_picture.tcl
	rm -f $@
	PICTURE_DEF=$(BUILD_DIR)/groute.def PICTURE=$@ CONGESTION_REPORT=$(REPORTS_DIR)/groute_congestion.rpt \
	    $(DRAW) flow/congestion_picture.tcl 2>&1 | tee $(LOG_DIR)/groute_congestion.log
	test -s $@

groute: $(BUILD_DIR)/groute.odb $(BUILD_DIR)/place_density.png $(BUILD_DIR)/groute_congestion.png

# Antenna repair, fill, detailed route, and repair on extracted parasitics
ROUTE_SCRIPTS = flow/route_procs.tcl flow/cut_resistance.tcl flow/route_checks.tcl flow/timing_report.tcl flow/clock_report.tcl \
    flow/clock_arrivals.tcl flow/clock_balance.tcl flow/settings/cts.tcl flow/settings/route.tcl $(TIMING_SCRIPTS)
ROUTE_INPUTS = $(BUILD_DIR)/groute.odb flow/route.tcl $(ROUTE_SCRIPTS)

$(STAMP_DIR)/route.sha: $(BUILD_DIR)/groute.odb FORCE
	$(call stamp,$(STAGE_ENV) $(LAYOUT) flow/route.tcl,$(ROUTE_INPUTS))

$(BUILD_DIR)/route.odb: $(STAMP_DIR)/route.sha
	$(STAGE_ENV) $(LAYOUT) flow/route.tcl 2>&1 | tee $(LOG_DIR)/route.log

route: $(BUILD_DIR)/route.odb

# ECO on the routed database: clock skew trim, repair and the final checks
ECO_INPUTS = $(BUILD_DIR)/route.odb flow/eco.tcl flow/settings/eco.tcl $(ROUTE_SCRIPTS)

$(STAMP_DIR)/eco.sha: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$(STAGE_ENV) $(LAYOUT) flow/eco.tcl,$(ECO_INPUTS))

$(BUILD_DIR)/final.odb: $(STAMP_DIR)/eco.sha
	$(STAGE_ENV) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOG_DIR)/eco.log

$(BUILD_DIR)/route.png: $(BUILD_DIR)/final.odb flow/picture.tcl
	rm -f $@
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$@ $(DRAW) flow/picture.tcl 2>&1 | tee $(LOG_DIR)/route_picture.log
	test -s $@

# Routed clock nets over the macros
$(BUILD_DIR)/clock.png: $(BUILD_DIR)/final.odb flow/clock_picture.tcl
	rm -f $@
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$@ $(DRAW) flow/clock_picture.tcl 2>&1 | tee $(LOG_DIR)/clock_picture.log
	test -s $@

eco: $(BUILD_DIR)/final.odb $(BUILD_DIR)/route.png $(BUILD_DIR)/clock.png

BALANCE_FACTORS = $(shell echo 'source flow/settings/groute.tcl; \
    puts "--leg-delay $$balance_leg_delay --height-delay $$balance_height_delay --leaf-factor $$balance_leaf_factor"' | tclsh)

# Core_clk's tap arrivals split at the tap into trunk and leaf tree, on the
# global route's estimates and on the route stage's extraction, to show what
# moves between the two
.PHONY: clock-split
clock-split: $(BUILD_DIR)/groute.odb $(BUILD_DIR)/route.odb
	for stage in groute route; do \
	    $(STAGE_ENV) SPLIT_STAGE=$$stage SPLIT_REPORT=$(REPORTS_DIR)/clock_split_$$stage.txt \
	        $(LAYOUT) flow/clock_split.tcl > $(LOG_DIR)/clock_split_$$stage.log 2>&1 || exit 1; \
	done
	python3 flow/clock_split.py $(REPORTS_DIR)/clock_split_groute.txt $(REPORTS_DIR)/clock_split_route.txt $(BALANCE_FACTORS)

# GDS, merged by KLayout from the routed DEF and the kit's layouts
GDS_PYTHON = $(or $(PYTHON_EXE),python3)
GDS_OPTIONS = --top $(DESIGN_TOP) --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(addprefix --lef ,$(MACRO_LEFS)) \
    --cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(MACRO_MASTERS),--cells $(PLATFORM_DIR)/gds/$(master).gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(BUILD_DIR)/final.def $(GDS_OPTIONS) --out $@ 2>&1 | tee $(LOG_DIR)/gds.log

gds: $(BUILD_DIR)/final.gds

# Equivalence of the placed netlist with the RTL
SLOW_LIBS = $(shell echo 'source $(SETTINGS); puts [dict get $$corner_libs slow]' | tclsh)
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv
EQUIV_INPUTS = $(BUILD_DIR)/place.v $(DESIGN_JSON) $(RTL_FILES) $(RTL_INCLUDED) tools/equiv_job.py $(SETTINGS)

$(STAMP_DIR)/equiv.sha: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$(REFERENCE) $(EQUIV_JOB) $(EQUIVALENCE),$(EQUIV_INPUTS))

$(BUILD_DIR)/equiv/place.log: $(STAMP_DIR)/equiv.sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(REFERENCE) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(LOG_DIR)/reference.log
	$(EQUIV_JOB) --netlist $(BUILD_DIR)/place.v --stages $(BUILD_DIR)/stages --folder $(EQUIV_DIR)
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yaml 2>&1 | tee place.log

equiv: $(BUILD_DIR)/equiv/place.log

# Continuous integration: model test, function checks, the flow through
# placement, equivalence, the early sign-off on the placed DEF, and the
# floorplan and scan targets, for revision A and then revision B, and the
# ECO revision's own bench runs on the patched copies. The ECO revision has
# no placement of its own before revision B is routed, so its early sign-off
# reads revision B's placed DEF, whose constraints it shares. The two run
# side by side.
ci:
	python3 model/test_model.py
	signoff run signoff/nve.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci
	$(MAKE) place equiv
	signoff run signoff/nve.toml --early $(BUILD_DIR)/place.def -j $(THREADS)
	$(MAKE) check-targets
	$(MAKE) revb-place revb-check-targets eco-test
	@mkdir -p build/signoff
	signoff run signoff/nve_revb.toml --early build/nve_revb/place.def -j 4 > build/signoff/revb_early.log 2>&1 & revb=$$!; \
	signoff run signoff/nve_revb_eco1.toml --early build/nve_revb/place.def -j 4 > build/signoff/eco1_early.log 2>&1 & eco=$$!; \
	wait $$revb; revb_status=$$?; wait $$eco; eco_status=$$?; \
	cat build/signoff/revb_early.log build/signoff/eco1_early.log; test $$revb_status -eq 0 -a $$eco_status -eq 0

# Floorplan and scan targets, checked on the placed DEF after make place.
# Revision A aims at 50 % utilization, and the window leaves room for the
# clock tree and repair cells that come after the outline is fixed.
UTILIZATION = 50
UTILIZATION_WINDOW = 2

.PHONY: check-targets
check-targets:
	@mkdir -p build/checks
	python3 flow/check_targets.py $(BUILD_DIR)/place.def --utilization $(UTILIZATION) \
	    --utilization-window $(UTILIZATION_WINDOW) 2>&1 | tee build/checks/targets.log

# Pins of revision B against revision A, from each revision's final DEF and
# LEF abstract. The target builds neither revision and reads the files as they
# are, so a missing one fails the comparison.
PIN_COMPARE_A_DEF = build/nve/final.def
PIN_COMPARE_A_LEF = build/nve/views/nve.lef
PIN_COMPARE_B_DEF = build/nve_revb/final.def
PIN_COMPARE_B_LEF = build/nve_revb/views/nve.lef

.PHONY: pin-compare
pin-compare:
	@mkdir -p build/checks
	python3 flow/pin_compare.py --a $(PIN_COMPARE_A_DEF) $(PIN_COMPARE_A_LEF) \
	    --b $(PIN_COMPARE_B_DEF) $(PIN_COMPARE_B_LEF) 2>&1 | tee build/checks/pin_compare.log

# Whole sign-off from a clean checkout: the flow to GDS, every check of the
# sign-off configuration, and the project's own checks, for revision A, then
# revision B and then the ECO revision nve_revb_eco1. All of them run whatever the verdict, and the target
# fails if any of them did.
# The sign-off command stands on a line of its own, because make runs every
# line that names $(MAKE) even under make -n.
SIGNOFF_DIR = build/signoff/full
SIGNOFF_MISSES = build/signoff/misses
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS =

signoff: gds
	python3 flow/power_sources.py $(BUILD_DIR)/final.def --check signoff/nve.toml
	@mkdir -p $(dir $(SIGNOFF_MISSES)) && rm -f $(SIGNOFF_MISSES)
	signoff run signoff/nve.toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || echo signoff >> $(SIGNOFF_MISSES)
	$(MAKE) check-targets || echo check-targets >> $(SIGNOFF_MISSES)
	$(MAKE) scan-shift || echo scan-shift >> $(SIGNOFF_MISSES)
	$(MAKE) xcheck || echo xcheck >> $(SIGNOFF_MISSES)
	$(MAKE) revb-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || echo revb-signoff >> $(SIGNOFF_MISSES)
	$(MAKE) eco-signoff SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || echo eco-signoff >> $(SIGNOFF_MISSES)
	@if test -s $(SIGNOFF_MISSES); then echo "failed: $$(cat $(SIGNOFF_MISSES))"; exit 1; fi

# Scan shift through all nine chains of a layout netlist. The default is the
# stage netlist written last, so a later stage takes over once the flow
# writes one.
LAYOUT_NETLISTS = $(addprefix $(BUILD_DIR)/,place.v cts.v groute.v route.v final.v)
SCAN_NETLIST = $(firstword $(shell ls -t $(LAYOUT_NETLISTS) 2>/dev/null) $(BUILD_DIR)/place.v)
SCAN_DIR = build/scan

.PHONY: scan-shift
scan-shift:
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_shift.py $(SCAN_NETLIST) --files $(SCAN_DIR)/files.f --log $(SCAN_DIR)/simulation.log \
	    --simulate '$(call SIMULATE_NETLIST,scan_shift_tb,$(SCAN_DIR)/files.f)' 2>&1 | tee $(SCAN_DIR)/scan_shift.log

# Four-state runs of the RTL from reset, idle and then in traffic with unknown
# data between beats, looking for X on the outputs
XCHECK_DIR = build/xcheck

.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_DIR)
	python3 tests/xcheck/xcheck.py $(RTL_FILES) --files $(XCHECK_DIR)/files.f --log $(XCHECK_DIR)/simulation.log \
	    --simulate '$(call SIMULATE_RTL,xcheck_tb,$(XCHECK_DIR)/files.f)' 2>&1 | tee $(XCHECK_DIR)/xcheck.log

# Hand-off views of the routed block. Each timing view is written in a session
# of its own with only its corner loaded.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func shift
VIEW_MODE = func
VIEW_SETTINGS = $(SETTINGS) flow/settings/route.tcl flow/settings/views.tcl
VIEWS_ENV = $(STAGE_ENV) VIEWS_DIR=$(VIEWS_DIR)
VIEW_NAME = $(VIEWS_DIR)/$(DESIGN_TOP)

VIEW_SESSION_FILES = $(VIEW_NAME).v $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib)
VIEW_FILES = $(VIEW_NAME).lef $(VIEW_NAME).gds $(VIEW_SESSION_FILES) $(VIEW_LIBS)

$(VIEW_NAME).lef: $(BUILD_DIR)/final.odb flow/abstract.tcl $(SETTINGS)
	@mkdir -p $(@D) $(LOG_DIR)
	$(VIEWS_ENV) $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(LOG_DIR)/views_abstract.log

$(VIEW_SESSION_FILES) &: $(BUILD_DIR)/final.odb flow/views.tcl flow/cut_resistance.tcl $(VIEW_SETTINGS) $(TIMING_SCRIPTS)
	@mkdir -p $(@D) $(LOG_DIR)
	$(VIEWS_ENV) $(LAYOUT) flow/views.tcl 2>&1 | tee $(LOG_DIR)/views.log

# Functional constraints for the timing views, without the input drivers
$(VIEWS_WORK)/$(DESIGN_TOP)_$(VIEW_MODE)_undriven.sdc: $(VIEW_NAME)_$(VIEW_MODE).sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef $(VIEWS_WORK)/$(DESIGN_TOP)_$(VIEW_MODE)_undriven.sdc \
    $(BUILD_DIR)/final.odb flow/timing_model.tcl $(VIEW_SETTINGS)
	$(VIEWS_ENV) VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_SDC=$(VIEWS_WORK)/$(DESIGN_TOP)_$(VIEW_MODE)_undriven.sdc \
	    $(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(LOG_DIR)/views_$*.log

$(VIEW_NAME).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Every view read back by OpenROAD and KLayout, and the netlist also by the
# layout tool
VIEW_CHECK = openroad -no_init -threads 1 -exit
VIEW_CHECK_SCRIPTS = flow/check_views.py flow/check_targets.py flow/read_abstract.tcl flow/route_trial.tcl \
    flow/read_timing_view.tcl flow/read_netlist.tcl

$(VIEWS_WORK)/check.log: $(VIEW_FILES) $(VIEW_CHECK_SCRIPTS)
	python3 flow/check_views.py $(VIEWS_DIR) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	    --def $(BUILD_DIR)/final.def --reference $(REPORTS_DIR)/final_timing.txt \
	    --openroad '$(VIEW_CHECK)' --layout-timer '$(LAYOUT)' --work $(VIEWS_WORK) 2>&1 | tee $@

.PHONY: views
views: $(VIEWS_WORK)/check.log

# Antenna deck of the kit with diffusion counted layer by layer, on the GDS.
# It takes about 50 minutes, so it stands outside make signoff.
ANTENNA_THREADS = 4

.PHONY: antenna-strict
antenna-strict: $(BUILD_DIR)/final.gds flow/antenna_strict.py
	python3 flow/antenna_strict.py $< --top $(DESIGN_TOP) --work $(BUILD_DIR)/antenna_strict \
	    --threads $(ANTENNA_THREADS) 2>&1 | tee $(LOG_DIR)/antenna_strict.log

include flow/revb/revb.mk
include flow/eco1/eco1.mk
