# Tool commands of the project's own checks
#
# The scripts under scripts/ and flow/workload_activity.py take these
# commands as arguments, so that they name no tool themselves. LAYOUT comes
# from tools.mk.

# Four-state simulation, compiled and run at once
SIMULATE = $(PIN) poppy sim --threads $(THREADS)

# Kit cell models for the four-state netlist runs, without timing checks
SIMULATE_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIMULATE_NETLIST_OPTIONS = -nospecify
