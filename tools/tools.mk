# Tool commands

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --top $(TOP) --names verilog

# Place and route, and the timer
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Pictures come from the open tool, which reads DEF only
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Simulation
SIM = poppy sim

# Gate-level simulation with the cells' zero-delay function only
SIM_GATES = poppy sim -nospecify

# Equivalence
LEC = tools/lec.sh
