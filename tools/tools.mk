# Tool commands of the flow
#
# The Makefile names only the variables below, so that another synthesis,
# layout or equivalence tool can be put in here alone.

THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# Synthesis: tools/synth.tcl takes name=value words
SYNTHESIS = $(PIN) gatesyn tools/synth.tcl threads=$(THREADS)

# Layout: one Tcl script a stage, run to its end
LAYOUT = $(PIN) laypnr -exit

# Versions for tools/README.rst
TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version
