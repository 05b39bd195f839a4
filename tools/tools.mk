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

# Simulator options: top module, fixed seed, parameter, define, include folder and file list
SIM_TOP = --top
SIM_SEED = --seed 1
SIM_PARAMETER = -G
SIM_DEFINE = -D
SIM_INCLUDE = +incdir+
SIM_FILE_LIST = -f

# Equivalence
LEC = tools/lec.sh
LEC_RTL = tools/lec_rtl.sh
LEC_CHANGE = tools/lec_change.sh
