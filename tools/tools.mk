# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile and the scripts outside tools/ name only these variables.

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim
EQUIVALENCE = eqcheck --config

# Printed versions, which also join the hash of every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1; laypnr --version 2>&1; poppy --version 2>&1; eqcheck --version 2>&1)
