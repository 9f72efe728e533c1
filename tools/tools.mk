# Tools of the flow

# Threads of every layout run, pinned so that runs repeat
PNR_THREADS ?= 8
SYNTH_THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl with the settings in its environment
SYNTH = gatesyn tools/synth.tcl

# Layout: laypnr runs a stage script with OpenROAD commands
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# Equivalence: eqcheck through tools/equiv.sh
EQUIV = tools/equiv.sh

# Simulation
SIM = poppy

# Pictures and other open-tool steps
OPENROAD = openroad -no_splash -exit

# Sign-off
SIGNOFF = signoff

# Netlist simulation with the kit's cell models, without timing checks
SIM_NETLIST = $(SIM) sim -nospecify

# Steps of the layout stages that laypnr provides in its own way
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# RTL simulation with the kit's cell models, for the power counts
SIM_RTL = $(SIM) sim +define+FUNCTIONAL

# Netlist simulation of the power breakdown, at the layout runs' threads
SIM_POWER = $(SIM_NETLIST) --threads $(PNR_THREADS)
