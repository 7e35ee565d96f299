# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile and the scripts outside tools/ name only these variables.

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim

# Bench runs in four states, $(call NAME,TOP,FILE_LIST). A netlist takes the
# kit's cell models with their timing off. Both take the SRAM models' own
# functional view.
SIMULATE_RTL = $(SIMULATE) --threads 4 +define+FUNCTIONAL --top $(1) -f $(2)
SIMULATE_NETLIST = $(SIMULATE) --threads 4 -nospecify +define+FUNCTIONAL --top $(1) -f $(2)

# Equivalence of a layout's netlist with the RTL. The checker refuses paths
# through links and inputs beside its job, so it runs in the real folder with
# the inputs one level below.
REFERENCE = gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out
EQUIV_JOB = python3 tools/equiv_job.py --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --clock ,$(CLOCK_PORTS))
EQUIVALENCE = eqcheck --config

# Printed versions, which also join the hash of every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; poppy --version 2>&1; eqcheck --version 2>&1)

# OpenROAD's viewer, which draws the pictures from a stage's DEF
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(THREADS) -exit
