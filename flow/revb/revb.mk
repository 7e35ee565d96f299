# Revision B: revision A's placed netlist, frozen, in an outline narrowed
# from the east. Its stages start from revision A's placed database and never
# run revision A's own stages, so make place must have built that first.

REVB_DIR = build/nve_revb
REVB_REPORTS = $(REVB_DIR)/reports
REVB_LOGS = $(REVB_DIR)/logs
REVB_STAMPS = $(REVB_DIR)/stamps
REVB_SETTINGS_DIR = flow/revb/settings
REVB_SETTINGS = $(wildcard $(REVB_SETTINGS_DIR)/*.tcl)
FROZEN_DB = $(BUILD_DIR)/place.odb
FROZEN_NETLIST = $(BUILD_DIR)/place.v
REVB_ENV = DESIGN_TOP=$(DESIGN_TOP) RESULTS_DIR=$(REVB_DIR) REPORTS_DIR=$(REVB_REPORTS) THREADS=$(THREADS) \
    REVISION_SETTINGS=$(REVB_SETTINGS_DIR)

.PHONY: revb-floorplan revb-place revb-spares revb-cts revb-groute revb-route revb-eco revb-gds revb-views \
    revb-check-targets revb-equiv revb-scan-shift revb-signoff

# The frozen netlist is an input by its content only. Were it a prerequisite,
# make would run revision A's placement again whenever THREADS differs.
define revb_stamp
	@test -s $(FROZEN_DB) -a -s $(FROZEN_NETLIST) || { echo "revision B needs $(FROZEN_DB) and $(FROZEN_NETLIST): make place"; exit 1; }
	@mkdir -p $(REVB_REPORTS) $(REVB_LOGS)
	$(call stamp,$(1),$(2))
endef

# Floorplan on revision A's placed database
REVB_FLOORPLAN = $(REVB_ENV) FROZEN_DB=$(FROZEN_DB) $(LAYOUT) flow/revb/floorplan.tcl
REVB_FLOORPLAN_INPUTS = $(FROZEN_DB) flow/revb/floorplan.tcl flow/revb/floorplan_checks.tcl flow/pdn.tcl flow/checks.tcl \
    $(SETTINGS) flow/settings/floorplan.tcl $(REVB_SETTINGS)

$(REVB_STAMPS)/floorplan.sha: FORCE
	$(call revb_stamp,$(REVB_FLOORPLAN),$(REVB_FLOORPLAN_INPUTS))

$(REVB_DIR)/floorplan.odb: $(REVB_STAMPS)/floorplan.sha
	$(REVB_FLOORPLAN) 2>&1 | tee $(REVB_LOGS)/floorplan.log

revb-floorplan: $(REVB_DIR)/floorplan.odb

# Placement and repair, buffers and sizes only
REVB_PLACE = $(REVB_ENV) $(LAYOUT) flow/revb/place.tcl
REVB_PLACE_INPUTS = $(REVB_DIR)/floorplan.odb flow/revb/place.tcl flow/place_report.tcl flow/settings/place.tcl \
    $(TIMING_SCRIPTS) $(REVB_SETTINGS)

$(REVB_STAMPS)/place.sha: $(REVB_DIR)/floorplan.odb FORCE
	$(call revb_stamp,$(REVB_PLACE),$(REVB_PLACE_INPUTS))

$(REVB_DIR)/place.odb: $(REVB_STAMPS)/place.sha
	$(REVB_PLACE) 2>&1 | tee $(REVB_LOGS)/place.log

$(REVB_DIR)/place.png: $(REVB_DIR)/place.odb flow/picture.tcl
	rm -f $@
	PICTURE_DEF=$(REVB_DIR)/place.def PICTURE=$@ $(DRAW) flow/picture.tcl 2>&1 | tee $(REVB_LOGS)/place_picture.log
	test -s $@

revb-place: $(REVB_DIR)/place.odb $(REVB_DIR)/place.png

# Later stages: revision A's scripts on revision B's database and settings.
# Each takes revision A's inputs of the stage, with its database swapped.
revb_inputs = $(REVB_DIR)/$(1) $(filter-out $(BUILD_DIR)/%,$(2)) $(REVB_SETTINGS)

$(REVB_STAMPS)/spares.sha: $(REVB_DIR)/place.odb FORCE
	$(call revb_stamp,$(REVB_ENV) $(LAYOUT) flow/spares.tcl,$(call revb_inputs,place.odb,$(SPARES_INPUTS)))

$(REVB_DIR)/spares.odb: $(REVB_STAMPS)/spares.sha
	$(REVB_ENV) $(LAYOUT) flow/spares.tcl 2>&1 | tee $(REVB_LOGS)/spares.log

revb-spares: $(REVB_DIR)/spares.odb

$(REVB_STAMPS)/cts.sha: $(REVB_DIR)/spares.odb FORCE
	$(call revb_stamp,$(REVB_ENV) $(LAYOUT) flow/cts.tcl,$(call revb_inputs,spares.odb,$(CTS_INPUTS)))

$(REVB_DIR)/cts.odb: $(REVB_STAMPS)/cts.sha
	$(REVB_ENV) $(LAYOUT) flow/cts.tcl 2>&1 | tee $(REVB_LOGS)/cts.log

revb-cts: $(REVB_DIR)/cts.odb

$(REVB_STAMPS)/groute.sha: $(REVB_DIR)/cts.odb FORCE
	$(call revb_stamp,$(REVB_ENV) $(LAYOUT) flow/groute.tcl,$(call revb_inputs,cts.odb,$(GROUTE_INPUTS)))

$(REVB_DIR)/groute.odb: $(REVB_STAMPS)/groute.sha
	$(REVB_ENV) $(LAYOUT) flow/groute.tcl 2>&1 | tee $(REVB_LOGS)/groute.log

# Heat maps as revision A's
$(REVB_DIR)/place_density.png: $(REVB_DIR)/place.odb flow/density_picture.tcl
	rm -f $@
	PICTURE_DEF=$(REVB_DIR)/place.def PICTURE=$@ $(DRAW) flow/density_picture.tcl 2>&1 | tee $(REVB_LOGS)/place_density.log
	test -s $@

$(REVB_DIR)/groute_congestion.png: $(REVB_DIR)/groute.odb flow/congestion_picture.tcl
	rm -f $@
	PICTURE_DEF=$(REVB_DIR)/groute.def PICTURE=$@ CONGESTION_REPORT=$(REVB_REPORTS)/groute_congestion.rpt \
	    $(DRAW) flow/congestion_picture.tcl 2>&1 | tee $(REVB_LOGS)/groute_congestion.log
	test -s $@

revb-groute: $(REVB_DIR)/groute.odb $(REVB_DIR)/place_density.png $(REVB_DIR)/groute_congestion.png

$(REVB_STAMPS)/route.sha: $(REVB_DIR)/groute.odb FORCE
	$(call revb_stamp,$(REVB_ENV) $(LAYOUT) flow/route.tcl,$(call revb_inputs,groute.odb,$(ROUTE_INPUTS)))

$(REVB_DIR)/route.odb: $(REVB_STAMPS)/route.sha
	$(REVB_ENV) $(LAYOUT) flow/route.tcl 2>&1 | tee $(REVB_LOGS)/route.log

revb-route: $(REVB_DIR)/route.odb

$(REVB_STAMPS)/eco.sha: $(REVB_DIR)/route.odb FORCE
	$(call revb_stamp,$(REVB_ENV) $(LAYOUT) flow/eco.tcl,$(call revb_inputs,route.odb,$(ECO_INPUTS)))

$(REVB_DIR)/final.odb: $(REVB_STAMPS)/eco.sha
	$(REVB_ENV) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(REVB_LOGS)/eco.log

$(REVB_DIR)/route.png: $(REVB_DIR)/final.odb flow/picture.tcl
	rm -f $@
	PICTURE_DEF=$(REVB_DIR)/final.def PICTURE=$@ $(DRAW) flow/picture.tcl 2>&1 | tee $(REVB_LOGS)/route_picture.log
	test -s $@

$(REVB_DIR)/clock.png: $(REVB_DIR)/final.odb flow/clock_picture.tcl
	rm -f $@
	PICTURE_DEF=$(REVB_DIR)/final.def PICTURE=$@ $(DRAW) flow/clock_picture.tcl 2>&1 | tee $(REVB_LOGS)/clock_picture.log
	test -s $@

revb-eco: $(REVB_DIR)/final.odb $(REVB_DIR)/route.png $(REVB_DIR)/clock.png

.PHONY: revb-clock-split
revb-clock-split: $(REVB_DIR)/groute.odb $(REVB_DIR)/route.odb
	for stage in groute route; do \
	    $(REVB_ENV) SPLIT_STAGE=$$stage SPLIT_REPORT=$(REVB_REPORTS)/clock_split_$$stage.txt \
	        $(LAYOUT) flow/clock_split.tcl > $(REVB_LOGS)/clock_split_$$stage.log 2>&1 || exit 1; \
	done
	python3 flow/clock_split.py $(REVB_REPORTS)/clock_split_groute.txt $(REVB_REPORTS)/clock_split_route.txt $(BALANCE_FACTORS)

$(REVB_DIR)/final.gds: $(REVB_DIR)/final.odb flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(REVB_DIR)/final.def $(GDS_OPTIONS) --out $@ 2>&1 | tee $(REVB_LOGS)/gds.log

revb-gds: $(REVB_DIR)/final.gds

.PHONY: revb-antenna-strict
revb-antenna-strict: $(REVB_DIR)/final.gds flow/antenna_strict.py
	python3 flow/antenna_strict.py $< --top $(DESIGN_TOP) --work $(REVB_DIR)/antenna_strict \
	    --threads $(ANTENNA_THREADS) 2>&1 | tee $(REVB_LOGS)/antenna_strict.log

# Hand-off views, as revision A's
REVB_VIEWS_DIR = $(REVB_DIR)/views
REVB_VIEWS_WORK = $(REVB_DIR)/views_work
REVB_VIEW_NAME = $(REVB_VIEWS_DIR)/$(DESIGN_TOP)
REVB_VIEWS_ENV = $(REVB_ENV) VIEWS_DIR=$(REVB_VIEWS_DIR)
REVB_VIEW_SETTINGS = $(VIEW_SETTINGS) $(REVB_SETTINGS)
REVB_VIEW_SESSION_FILES = $(REVB_VIEW_NAME).v $(foreach corner,$(VIEW_CORNERS),$(REVB_VIEW_NAME)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(REVB_VIEW_NAME)_$(mode).sdc)
REVB_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(REVB_VIEW_NAME)_$(corner).lib)
REVB_VIEW_FILES = $(REVB_VIEW_NAME).lef $(REVB_VIEW_NAME).gds $(REVB_VIEW_SESSION_FILES) $(REVB_VIEW_LIBS)

$(REVB_VIEW_NAME).lef: $(REVB_DIR)/final.odb flow/abstract.tcl $(SETTINGS) $(REVB_SETTINGS)
	@mkdir -p $(@D) $(REVB_LOGS)
	$(REVB_VIEWS_ENV) $(LAYOUT) flow/abstract.tcl 2>&1 | tee $(REVB_LOGS)/views_abstract.log

$(REVB_VIEW_SESSION_FILES) &: $(REVB_DIR)/final.odb flow/views.tcl flow/cut_resistance.tcl $(REVB_VIEW_SETTINGS) $(TIMING_SCRIPTS)
	@mkdir -p $(@D) $(REVB_LOGS)
	$(REVB_VIEWS_ENV) $(LAYOUT) flow/views.tcl 2>&1 | tee $(REVB_LOGS)/views.log

$(REVB_VIEWS_WORK)/$(DESIGN_TOP)_$(VIEW_MODE)_undriven.sdc: $(REVB_VIEW_NAME)_$(VIEW_MODE).sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(REVB_VIEW_NAME)_%.lib: $(REVB_VIEW_NAME)_%.spef $(REVB_VIEWS_WORK)/$(DESIGN_TOP)_$(VIEW_MODE)_undriven.sdc \
    $(REVB_DIR)/final.odb flow/timing_model.tcl $(REVB_VIEW_SETTINGS)
	$(REVB_VIEWS_ENV) VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_SDC=$(REVB_VIEWS_WORK)/$(DESIGN_TOP)_$(VIEW_MODE)_undriven.sdc \
	    $(LAYOUT) flow/timing_model.tcl 2>&1 | tee $(REVB_LOGS)/views_$*.log

$(REVB_VIEW_NAME).gds: $(REVB_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(REVB_VIEWS_WORK)/check.log: $(REVB_VIEW_FILES) $(VIEW_CHECK_SCRIPTS)
	python3 flow/check_views.py $(REVB_VIEWS_DIR) --corners $(VIEW_CORNERS) --modes $(VIEW_MODES) \
	    --def $(REVB_DIR)/final.def --reference $(REVB_REPORTS)/final_timing.txt \
	    --openroad '$(VIEW_CHECK)' --layout-timer '$(LAYOUT)' --work $(REVB_VIEWS_WORK) 2>&1 | tee $@

revb-views: $(REVB_VIEWS_WORK)/check.log

# Floorplan and scan targets on the placed DEF. The outline is derived in the
# specification at 56 % of the core on revision A's placed area, and the
# floorplan script takes the narrowest core in whole sites that reaches it.
# Revision B's own placement repair may add half a point, no more.
REVB_UTILIZATION = 56
REVB_UTILIZATION_WINDOW = 0.5
REVB_ASPECT = 1.417

revb-check-targets:
	@mkdir -p build/checks
	python3 flow/check_targets.py $(REVB_DIR)/place.def --utilization $(REVB_UTILIZATION) \
	    --utilization-window $(REVB_UTILIZATION_WINDOW) --aspect $(REVB_ASPECT) --settings $(REVB_SETTINGS_DIR) \
	    2>&1 | tee build/checks/revb_targets.log

# Equivalence with the frozen netlist, register by register and scan paths
# included. The default is the stage netlist written last.
REVB_LAYOUT_NETLISTS = $(addprefix $(REVB_DIR)/,place.v route.v final.v)
REVB_NETLIST = $(firstword $(shell ls -t $(REVB_LAYOUT_NETLISTS) 2>/dev/null) $(REVB_DIR)/place.v)

$(REVB_STAMPS)/equiv.sha: FORCE
	$(call revb_stamp,$(EQUIV_JOB) --netlist $(REVB_NETLIST) --reference $(FROZEN_NETLIST) $(EQUIVALENCE),\
	    $(REVB_NETLIST) $(FROZEN_NETLIST) tools/equiv_job.py $(SETTINGS))

# The checker refuses paths through links, so the folder is resolved first
$(REVB_DIR)/equiv/equiv.log: $(REVB_STAMPS)/equiv.sha
	folder=$$(realpath $(REVB_DIR))/equiv && rm -rf $$folder && mkdir -p $$folder/in && \
	    $(EQUIV_JOB) --netlist $(REVB_NETLIST) --reference $(FROZEN_NETLIST) --threads $(THREADS) --folder $$folder && \
	    cd $$folder && $(EQUIVALENCE) job.yaml 2>&1 | tee equiv.log

revb-equiv: $(REVB_DIR)/equiv/equiv.log

# Scan shift through all nine chains of revision B's layout netlist
REVB_SCAN_DIR = build/scan_revb

revb-scan-shift:
	@mkdir -p $(REVB_SCAN_DIR)
	python3 tests/scan/scan_shift.py $(REVB_NETLIST) --files $(REVB_SCAN_DIR)/files.f --log $(REVB_SCAN_DIR)/simulation.log \
	    --simulate '$(call SIMULATE_NETLIST,scan_shift_tb,$(REVB_SCAN_DIR)/files.f)' 2>&1 | tee $(REVB_SCAN_DIR)/scan_shift.log

# Whole sign-off of revision B, as revision A's
REVB_SIGNOFF_DIR = build/signoff/revb
REVB_SIGNOFF_MISSES = build/signoff/revb_misses

revb-signoff: revb-gds
	python3 flow/power_sources.py $(REVB_DIR)/final.def --check signoff/nve_revb.toml
	@mkdir -p $(dir $(REVB_SIGNOFF_MISSES)) && rm -f $(REVB_SIGNOFF_MISSES)
	signoff run signoff/nve_revb.toml -j $(THREADS) --out $(REVB_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || echo signoff >> $(REVB_SIGNOFF_MISSES)
	$(MAKE) revb-check-targets || echo revb-check-targets >> $(REVB_SIGNOFF_MISSES)
	$(MAKE) revb-equiv || echo revb-equiv >> $(REVB_SIGNOFF_MISSES)
	$(MAKE) revb-scan-shift || echo revb-scan-shift >> $(REVB_SIGNOFF_MISSES)
	$(MAKE) xcheck || echo xcheck >> $(REVB_SIGNOFF_MISSES)
	$(MAKE) views revb-views pin-compare || echo pin-compare >> $(REVB_SIGNOFF_MISSES)
	@if test -s $(REVB_SIGNOFF_MISSES); then echo "failed: $$(cat $(REVB_SIGNOFF_MISSES))"; exit 1; fi
