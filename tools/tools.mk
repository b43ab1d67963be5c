# Tools of the flow and their command lines

THREADS ?= 8
CPUS ?= 0-7
PIN = taskset -c $(CPUS)

# Synthesis: script, files, constraints, netlist
SYNTH = gatesyn
SYNTH_RUN = $(PIN) $(SYNTH) tools/synth.tcl -threads $(THREADS) -sdc_dir /opt/signoff

# Place and route: runs a layout script to its end, with the router's own options from the hooks
PNR = laypnr
PNR_HOOKS = tools/pnr_hooks.tcl
PNR_RUN = $(PIN) env FLOW_TOOL_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(THREADS) -no_splash -exit

# Simulator: four-state simulation of a file list
SIM = poppy
SIM_RUN = $(PIN) $(SIM) sim

# Equivalence checker: runs a job file
EQUIV = eqcheck
EQUIV_RUN = $(PIN) $(EQUIV) --config

# Print each tool's own version line
.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version
	@$(PNR) -version
	@$(SIM) --version
	@$(EQUIV) --version
